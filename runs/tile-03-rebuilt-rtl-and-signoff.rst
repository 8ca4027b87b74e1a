Tile rebuilt on the new RTL, route faults and whole sign-off
============================================================

The RTL then moved configuration copies 5 and 7 beside their users and recoded the S5 decide and copy 0. The
tile was synthesized again (74,168 cells, 11,364 registers) and taken through the whole flow with the
settings of the previous run. Placement now meets setup (0 ps WNS, worst path +25.9 ps).

The first final report stopped in extraction::

    [WARNING RCX-0572] Net _005584_ touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The detailed route after the repair had reported no violation, but it checks only the area of the nets that
it routes. A check of the whole routed tile found four faults at x = 60.03 um, beside an M5 strap (three V3
cut spacings and one M2 short, all on nets of ``u_branch.g_symbol[31].lsb_raw_q[5]`` and its neighbours). The
whole tile is now checked before fill, and the nets near each fault are routed again, up to three rounds with
a wider box each time. The routed tile then has no router fault, and sign-off's routing, drc and lvs pass.

=========================================  ==========  ============  =================  ============
figure                                     after tree  global route  routed (flow)      sign-off
=========================================  ==========  ============  =================  ============
WNS at SS (ps)                             +5.5        +7.0          +14.1              +27.8
TNS at SS (ps)                             0           0             0                  0
hold WNS, worst corner (ps)                +10.0       +5.3          +5.0               -0.4 (FF)
global route overflow (tracks)                         89
router violations                                                    0                  0
cell area (um2)                                                      12,205 (63%)       12,124
clock latency, mean at SS (ps)                                                          256
clock skew / port skew (ps)                                                             47.7 / 35.2
clock slew at TT (ps)                                                                   50.2
=========================================  ==========  ============  =================  ============

The tree has 252 buffers, latency 259.7 to 272.2 ps at SS in the builder's own figure. The worst setup paths
after the tree are the S6 branch distances in their own column (``u_decide.g_symbol[6].y_q`` to
``u_branch.g_symbol[6].msb_raw_q``, +5.5 ps), at the global route the S7 weighting (``weight_q`` to
``llr_q``, +7.0 ps) and the S9 re-estimator (+7.4 ps), and once routed the gather from the S7 low-margin
flags across the width to the re-estimators (``u_llr.g_symbol[30].low_n_q`` to
``g_reestimator[2].level_first_q``, +14.1 ps).

The whole sign-off run (20 minutes) passed 25 checks and failed two::

    fail hold/func/FF: -0.000394 ns (at least 0), u_llr.g_symbol[32].distance_n_q[27]$_DFF_P_/QN to
      u_reestimation.g_symbol[33].s9_byte_n_q[5]$_DFF_P_/SI; 2 of 34102 endpoints miss, by 0.000561 ns in all
    error run: runs/signoff.csv has no row for dfe_tile: run once with --record, and commit it

The hold miss is a scan path between neighbouring columns, which the flow's extraction read at +5 ps. The
repair after routing keeps 10 ps of hold margin on the flow's extraction, and that is not enough at sign-off's
fast corner. A larger margin there (15 ps) is the next run. The global route overflow is still not zero (89
tracks after the repairs). Power is 52.5 mW and the IR drop 0.51% (limit 0.75%). Bit-slice column occupancy
on the routed tile was 100% on the previous run and is checked again on this one.
