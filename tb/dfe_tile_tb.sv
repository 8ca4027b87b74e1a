module dfe_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOLS = 48;
  localparam int IN_BITS = 414;
  localparam int EXP_BITS = 401;
  localparam int MAX_CYCLES = 2000;
  localparam int META_WORDS = 3;
  localparam int SHOWN = 12;

  // expected word: {known, out_valid, stat_flags[5:0], hist_valid, hist_addr[7:0], out_data[383:0]}
  localparam int HIST_ADDR = 384;
  localparam int HIST_VALID = 392;
  localparam int FLAGS = 393;
  localparam int OUT_VALID = 399;
  localparam int KNOWN = 400;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [335:0] in_data = '0;
  logic cfg_load = 1'b0;
  logic [74:0] cfg = '0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire out_valid;
  wire [383:0] out_data;
  wire hist_valid;
  wire [7:0] hist_addr;
  wire stat_valid;
  wire [5:0] stat_flags;
  wire [3:0] scan_out;

  dfe_tile dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .cfg_load     (cfg_load),
    .cfg_tap      (cfg[5:0]),
    .cfg_thresh   (cfg[26:6]),
    .cfg_target   (cfg[54:27]),
    .cfg_shift    (cfg[66:55]),
    .cfg_theta    (cfg[71:67]),
    .cfg_errshift (cfg[74:72]),
    .hist_valid   (hist_valid),
    .hist_addr    (hist_addr),
    .stat_valid   (stat_valid),
    .stat_flags   (stat_flags),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [IN_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXP_BITS-1:0] expected [MAX_CYCLES];
  logic [31:0] meta [META_WORDS];

  string test = "";
  string vectors = "build/vectors";
  real period_ns = 0.9035;
  int half_ps = 452;
  int cycles = 0;
  int errors = 0;
  int compares = 0;
  bit configured = 1'b0;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= SHOWN)
      $display("MISMATCH %s", text);
    else if (errors == SHOWN + 1)
      $display("further mismatches are counted, not shown");
  endtask

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_vectors();
    string base;
    base = {vectors, "/", test};
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    if (!readable({base, ".meta.hex"}) || !readable({base, ".tile_in.hex"}) || !readable({base, ".tile_exp.hex"})) begin
      $display("vectors for run %s not found under %s", test, vectors);
      return 1'b0;
    end
    $readmemh({base, ".meta.hex"}, meta);
    cycles = int'(meta[0]);
    if (cycles < 16 || cycles > MAX_CYCLES) begin
      $display("run %s: %0d cycles do not fit the testbench", test, cycles);
      return 1'b0;
    end
    if (int'(meta[1]) != half_ps) begin
      $display("run %s: vectors made for a half period of %0d ps, clock runs at %0d ps", test, meta[1], half_ps);
      return 1'b0;
    end
    $readmemh({base, ".tile_in.hex"}, stimulus, 0, cycles - 1);
    $readmemh({base, ".tile_exp.hex"}, expected, 0, cycles - 1);
    return 1'b1;
  endfunction

  initial begin : setup
    void'($value$plusargs("vectors=%s", vectors));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9035;
    half_ps = $rtoi($floor(period_ns * 500.0 + 0.5));
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=RUN given");
      $display("BENCH FAIL");
      $finish;
    end else if (!load_vectors()) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("run %s: %0d cycles, half period %0d ps", test, cycles, half_ps);
      configured = 1'b1;
    end
  end

  initial begin : clock
    wait (configured);
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(half_ps / 1000.0);
      core_clk = 1'b0;
      #(half_ps / 1000.0);
    end
  end

  initial begin : watchdog
    wait (configured);
    #(1.0 + 2.0 * half_ps * cycles / 1000.0 + 2000.0);
    $display("watchdog: run %s still going at %0t", test, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input int cycle);
    logic [EXP_BITS-1:0] want;
    int first;
    int differ;
    want = expected[cycle];
    if (!want[KNOWN])
      return;
    if (out_valid !== want[OUT_VALID] || stat_valid !== want[OUT_VALID])
      mismatch($sformatf("cycle %0d: out_valid %b stat_valid %b, expected %b", cycle, out_valid, stat_valid,
                         want[OUT_VALID]));
    if (want[OUT_VALID]) begin
      compares++;
      if (stat_flags !== want[FLAGS +: 6])
        mismatch($sformatf("cycle %0d: stat_flags %0d, expected %0d", cycle, stat_flags, want[FLAGS +: 6]));
      if (out_data !== want[383:0]) begin
        first = -1;
        differ = 0;
        for (int n = 0; n < SYMBOLS; n++) begin
          if (out_data[n * 8 +: 8] !== want[n * 8 +: 8]) begin
            differ++;
            if (first < 0)
              first = n;
          end
        end
        mismatch($sformatf("cycle %0d symbol %0d: out_data %02x, expected %02x (%0d symbols differ)", cycle, first,
                           out_data[first * 8 +: 8], want[first * 8 +: 8], differ));
      end
    end
    if (hist_valid !== want[HIST_VALID])
      mismatch($sformatf("cycle %0d: hist_valid %b, expected %b", cycle, hist_valid, want[HIST_VALID]));
    else if (want[HIST_VALID] && hist_addr !== want[HIST_ADDR +: 8])
      mismatch($sformatf("cycle %0d: hist_addr %02x, expected %02x", cycle, hist_addr, want[HIST_ADDR +: 8]));
  endtask

  initial begin : player
    logic [IN_BITS-1:0] word;
    wait (configured);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      check(i);
      word = stimulus[i];
      rst_n = word[413];
      in_valid = word[412];
      cfg_load = word[411];
      cfg = word[410:336];
      in_data = word[335:0];
    end
    if (compares != int'(meta[2]))
      mismatch($sformatf("compared %0d words, the vectors hold %0d", compares, meta[2]));
    $display("run %s: %0d words compared, %0d mismatches", test, compares, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
