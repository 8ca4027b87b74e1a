module dfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int SYMBOLS = 48;
  localparam int WORD_IN = SYMBOLS * 7;
  localparam int WORD_OUT = SYMBOLS * 8;
  localparam int CORE_IN_BITS = 2697;
  localparam int CORE_EXP_BITS = 3091;
  localparam int RING_IN_BITS = 50;
  localparam int RING_EXP_BITS = 100;
  localparam int MAX_CORE = 6000;
  localparam int MAX_RING = 600;
  localparam int META_WORDS = 10;
  localparam int SHOWN = 12;
  localparam int DEPTH = 64;

  // expected core word: {fv_known, fv[7:0], rd_known, rd, fd_known[7:0], fd[3071:0]}
  localparam int FD_KNOWN = 3072;
  localparam int RD = 3080;
  localparam int RD_KNOWN = 3081;
  localparam int FV = 3082;
  localparam int FV_KNOWN = 3090;

  // expected ring word: {v_known, v, rd_known, rd, mask[47:0], frame[47:0]}
  localparam int RING_MASK = 48;
  localparam int RING_RD = 96;
  localparam int RING_RD_KNOWN = 97;
  localparam int RING_V = 98;
  localparam int RING_V_KNOWN = 99;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] rx_valid = '0;
  logic [2687:0] rx_data = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [7:0] fec_valid;
  wire [3071:0] fec_data;
  wire fec_reset_done;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire ring_out_reset_done;
  wire [35:0] scan_out;

  dfe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .fec_reset_done(fec_reset_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_reset_done(ring_out_reset_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CORE_IN_BITS-1:0] core_in [MAX_CORE];
  logic [CORE_EXP_BITS-1:0] core_exp [MAX_CORE];
  logic [RING_IN_BITS-1:0] ring_in [MAX_RING];
  logic [RING_EXP_BITS-1:0] ring_exp [MAX_RING];
  logic [31:0] meta [META_WORDS];

  string test = "";
  string vectors = "build/vectors";
  real period_ns = 0.9035;
  int half_ps = 452;
  bit configured = 1'b0;
  bit core_finished = 1'b0;
  bit ring_finished = 1'b0;
  int n_core = 0;
  int n_ring = 0;
  int errors = 0;
  int core_compares = 0;
  int ring_compares = 0;

  // port-level word tracking for the figures
  int accepted [LANES][DEPTH];
  int head [LANES];
  int tail [LANES];
  int latency_min = 0;
  int latency_max = 0;
  int latency_words = 0;
  int window_words = 0;
  int window_first = 0;
  int window_last = 0;
  bit hold_armed = 1'b0;
  logic [3071:0] last_fec_data = '0;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= SHOWN)
      $display("MISMATCH %s", text);
    else if (errors == SHOWN + 1)
      $display("further mismatches are counted, not shown");
  endtask

  function automatic string describe_byte(input logic [7:0] value);
    return $sformatf("%02x (llr %0d/%0d hard %b%b)", value, value[7:5], value[4:2], value[1], value[0]);
  endfunction

  function automatic string describe_frame(input logic [47:0] value);
    return $sformatf("op %0d node %0d addr %03x data %08x", value[47:46], value[45:42], value[41:32], value[31:0]);
  endfunction

  function automatic bit open_file(input string path);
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
    for (int i = 0; i < MAX_CORE; i++) begin
      core_in[i] = '0;
      core_exp[i] = '0;
    end
    for (int j = 0; j < MAX_RING; j++) begin
      ring_in[j] = '0;
      ring_exp[j] = '0;
    end
    for (int m = 0; m < META_WORDS; m++)
      meta[m] = '0;
    if (!open_file({base, ".meta.hex"}) || !open_file({base, ".core_in.hex"}) || !open_file({base, ".core_exp.hex"})
        || !open_file({base, ".ring_in.hex"}) || !open_file({base, ".ring_exp.hex"})) begin
      $display("vectors for run %s not found under %s", test, vectors);
      return 1'b0;
    end
    $readmemh({base, ".meta.hex"}, meta);
    n_core = int'(meta[0]);
    n_ring = int'(meta[1]);
    if (n_core < 16 || n_core > MAX_CORE || n_ring < 4 || n_ring > MAX_RING) begin
      $display("run %s: %0d core and %0d ring cycles do not fit the bench", test, n_core, n_ring);
      return 1'b0;
    end
    // a run may name its own core clock, slower than the target, to stretch the core side against the ring
    if (meta[3][2] && int'(meta[2]) >= half_ps)
      half_ps = int'(meta[2]);
    if (int'(meta[2]) != half_ps) begin
      $display("run %s: vectors made for a half period of %0d ps, clock runs at %0d ps", test, meta[2], half_ps);
      return 1'b0;
    end
    $readmemh({base, ".core_in.hex"}, core_in, 0, n_core - 1);
    $readmemh({base, ".core_exp.hex"}, core_exp, 0, n_core - 1);
    $readmemh({base, ".ring_in.hex"}, ring_in, 0, n_ring - 1);
    $readmemh({base, ".ring_exp.hex"}, ring_exp, 0, n_ring - 1);
    return 1'b1;
  endfunction

  initial begin : setup
    for (int k = 0; k < LANES; k++) begin
      head[k] = 0;
      tail[k] = 0;
      for (int d = 0; d < DEPTH; d++)
        accepted[k][d] = 0;
    end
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
      $display("run %s: %0d core cycles, %0d ring cycles, core half period %0d ps", test, n_core, n_ring, half_ps);
      configured = 1'b1;
    end
  end

  // clocks
  initial begin : core_clock
    wait (configured);
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(half_ps / 1000.0);
      core_clk = 1'b0;
      #(half_ps / 1000.0);
    end
  end

  initial begin : ring_clock
    wait (configured);
    #3.333;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // watchdog
  initial begin : watchdog
    real limit_ns;
    wait (configured);
    limit_ns = 1.0 + 2.0 * half_ps * n_core / 1000.0;
    if (limit_ns < 3.333 + 10.0 * n_ring)
      limit_ns = 3.333 + 10.0 * n_ring;
    #(limit_ns + 2000.0);
    $display("watchdog: run %s still going at %0t", test, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check_core(input int cycle);
    logic [CORE_EXP_BITS-1:0] expected;
    logic [WORD_OUT-1:0] got_word;
    logic [WORD_OUT-1:0] want_word;
    int first;
    int differ;
    expected = core_exp[cycle];
    if (cycle < 4)
      return;
    if (expected[FV_KNOWN]) begin
      for (int k = 0; k < LANES; k++)
        if (fec_valid[k] !== expected[FV + k])
          mismatch($sformatf("core cycle %0d lane %0d: fec_valid %b, expected %b", cycle, k, fec_valid[k], expected[FV + k]));
      for (int k = 0; k < LANES; k++) begin
        if (expected[FD_KNOWN + k]) begin
          core_compares++;
          got_word = fec_data[k * WORD_OUT +: WORD_OUT];
          want_word = expected[k * WORD_OUT +: WORD_OUT];
          if (got_word !== want_word) begin
            first = -1;
            differ = 0;
            for (int n = 0; n < SYMBOLS; n++) begin
              if (got_word[n * 8 +: 8] !== want_word[n * 8 +: 8]) begin
                differ++;
                if (first < 0)
                  first = n;
              end
            end
            mismatch($sformatf("core cycle %0d lane %0d symbol %0d: fec_data %s, expected %s (%0d symbols differ)",
                               cycle, k, first, describe_byte(got_word[first * 8 +: 8]),
                               describe_byte(want_word[first * 8 +: 8]), differ));
          end
        end
      end
    end
    if (expected[RD_KNOWN] && fec_reset_done !== expected[RD])
      mismatch($sformatf("core cycle %0d: fec_reset_done %b, expected %b", cycle, fec_reset_done, expected[RD]));

    // fec_data holds its last word while fec_valid is low
    if (hold_armed)
      for (int k = 0; k < LANES; k++)
        if (!fec_valid[k] && fec_data[k * WORD_OUT +: WORD_OUT] !== last_fec_data[k * WORD_OUT +: WORD_OUT])
          mismatch($sformatf("core cycle %0d lane %0d: fec_data changed while fec_valid is low", cycle, k));
    last_fec_data = fec_data;
    if (fec_reset_done === 1'b1)
      hold_armed = 1'b1;
  endtask

  task automatic track_words(input int cycle, input logic [7:0] next_valid);
    int latency;
    int presented;
    if (!hold_armed)
      return;
    for (int k = 0; k < LANES; k++) begin
      if (fec_valid[k] === 1'b1) begin
        if (head[k] == tail[k]) begin
          mismatch($sformatf("core cycle %0d lane %0d: a word leaves that was never accepted", cycle, k));
        end else begin
          presented = accepted[k][tail[k] % DEPTH];
          tail[k]++;
          latency = cycle - presented;
          if (latency_words == 0 || latency < latency_min)
            latency_min = latency;
          if (latency_words == 0 || latency > latency_max)
            latency_max = latency;
          latency_words++;
          if (meta[3][0] && presented >= int'(meta[4]) && presented < int'(meta[4] + meta[5])) begin
            if (window_words == 0 || cycle < window_first)
              window_first = cycle;
            if (window_words == 0 || cycle > window_last)
              window_last = cycle;
            window_words++;
          end
        end
      end
    end
    if (fec_reset_done !== 1'b1) begin
      for (int k = 0; k < LANES; k++)
        tail[k] = head[k];
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (next_valid[k]) begin
          if (head[k] - tail[k] >= DEPTH) begin
            mismatch($sformatf("core cycle %0d lane %0d: more than %0d words in flight", cycle, k, DEPTH));
            tail[k]++;
          end
          accepted[k][head[k] % DEPTH] = cycle;
          head[k]++;
        end
      end
    end
  endtask

  initial begin : core_player
    logic [CORE_IN_BITS-1:0] stimulus;
    wait (configured);
    for (int i = 0; i < n_core; i++) begin
      @(negedge core_clk);
      stimulus = core_in[i];
      check_core(i);
      track_words(i, stimulus[2695:2688]);
      core_rst_n = stimulus[2696];
      rx_valid = stimulus[2695:2688];
      rx_data = stimulus[2687:0];
    end
    core_finished = 1'b1;
  end

  task automatic check_ring(input int cycle);
    logic [RING_EXP_BITS-1:0] expected;
    logic [47:0] mask;
    expected = ring_exp[cycle];
    if (cycle < 4)
      return;
    if (expected[RING_V_KNOWN]) begin
      if (ring_out_valid !== expected[RING_V])
        mismatch($sformatf("ring cycle %0d: ring_out_valid %b, expected %b", cycle, ring_out_valid, expected[RING_V]));
      if (expected[RING_V]) begin
        ring_compares++;
        mask = expected[RING_MASK +: 48];
        if (((ring_out_data ^ expected[47:0]) & mask) !== 48'd0)
          mismatch($sformatf("ring cycle %0d: ring_out_data %s, expected %s under mask %012x", cycle,
                             describe_frame(ring_out_data), describe_frame(expected[47:0]), mask));
      end
    end
    if (expected[RING_RD_KNOWN] && ring_out_reset_done !== expected[RING_RD])
      mismatch($sformatf("ring cycle %0d: ring_out_reset_done %b, expected %b", cycle, ring_out_reset_done,
                         expected[RING_RD]));
  endtask

  initial begin : ring_player
    logic [RING_IN_BITS-1:0] stimulus;
    wait (configured);
    for (int j = 0; j < n_ring; j++) begin
      @(negedge ring_clk);
      stimulus = ring_in[j];
      check_ring(j);
      ring_rst_n = stimulus[49];
      ring_in_valid = stimulus[48];
      ring_in_data = stimulus[47:0];
    end
    ring_finished = 1'b1;
  end

  initial begin : verdict
    int throughput;
    wait (configured);
    wait (core_finished && ring_finished);
    if (core_compares != int'(meta[8]) || ring_compares != int'(meta[9]))
      mismatch($sformatf("compared %0d lane words and %0d ring frames, the vectors hold %0d and %0d",
                         core_compares, ring_compares, meta[8], meta[9]));
    if (core_compares == 0)
      mismatch("no lane word was compared");
    if (meta[3][0]) begin
      throughput = 0;
      if (window_words > 0)
        throughput = window_words * 1000 / (LANES * (window_last - window_first + 1));
      if (window_words != LANES * int'(meta[5]))
        mismatch($sformatf("%0d words of the workload window left, %0d were presented", window_words, LANES * meta[5]));
      $display("FIGURE throughput_permille %0d", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        mismatch($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
    if (meta[3][1]) begin
      $display("FIGURE %s_from_ns %0d", test, (1000 + 2 * half_ps * int'(meta[6])) / 1000);
      $display("FIGURE %s_to_ns %0d", test, (1000 + 2 * half_ps * int'(meta[7])) / 1000);
    end
    $display("run %s: %0d lane words and %0d ring frames compared, %0d words tracked, %0d mismatches", test,
             core_compares, ring_compares, latency_words, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
