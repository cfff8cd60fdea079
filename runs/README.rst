.. ==========================================================================
.. README.rst : Bann-XDE run log
.. ==========================================================================

==================
Bann-XDE run log
==================

1 Runs
======

Each run that decided something has a record in this folder. Their
figures are given in the following table. WNS and TNS are setup at the
slow corner and hold is the slow corner's, or the fast corner's where
marked (f), all in ns from ``flow/report_stage.tcl`` at the stage reached. Overflow is the total
of the last congestion report, DRC counts the router's markers, and area
is that of cells and macros over the core.

.. table:: Runs of the back end

   ===  ====================================  ============  ======  ======  =======  ========  ===  ==========
   Run  Record                                Stage         WNS     TNS     Hold     Overflow  DRC  Area (um2)
   ===  ====================================  ============  ======  ======  =======  ========  ===  ==========
   000  ``000_first_synthesis.rst``           synthesis     ..      ..      ..       ..        ..   1,424,855
   001  ``001_first_placement.rst``           placement     +0.065  0.0     ..       ..        ..   ..
   010  ``010_power_grid.rst``                floorplan     ..      ..      ..       ..        ..   ..
   011  ``011_tag_channels.rst``, 1           global route  +0.124  0.0     +0.100f  14,758    ..   ..
   011  ``011_tag_channels.rst``, 5           global route  +0.280  0.0     +0.143   3,262     ..   ..
   011  ``011_tag_channels.rst``, 7           global route  -1.015  -2.092  +0.256   343       ..   ..
   011  ``011_tag_channels.rst``, 8           global route  -1.017  -2.884  +0.243   69        ..   ..
   012  ``012_tree_and_scan_mode.rst``        global route  +0.777  0.0     +0.074f  165       ..   ..
   013  ``013_first_route.rst``               GDS, views    +0.052  0.0     +0.039f  165       0    1,570,276
   014  ``014_repair_margins.rst``            GDS, views    +0.259  0.0     +0.062f  45        0    1,564,165
   015  ``015_routed_repair.rst``             GDS, views    +0.259  0.0     +0.076f  45        0    1,564,357
   016  ``016_first_signoff.rst``             sign-off      +0.234  0.0     +0.086f  45        0    1,571,651
   017  ``017_signoff_pass.rst``              sign-off      +0.237  0.0     +0.102f  45        0    1,572,230
   020  ``020_alarm_eco.rst``                 ECO route     ..      ..      ..       ..        0    ..
   021  ``021_outline_and_channels.rst``      global route  +0.768  0.0     +0.101f  0         ..   ..
   022  ``022_base_closure.rst``              sign-off      +0.136  0.0     +0.091f  0         0    1,574,812
   023  ``023_alarm_eco.rst``                 ECO sign-off  +0.136  0.0     +0.091f  0         0    1,575,068
   024  ``024_release_1_1.rst``, base         sign-off      +0.188  0.0     +0.077f  0         0    1,568,899
   024  ``024_release_1_1.rst``, ECO          ECO sign-off  +0.097  0.0     +0.077f  0         0    1,569,154
   025  ``025_speed_grade_150.rst``, A        sign-off      +0.068  0.0     +0.098f  0         0    1,584,256
   025  ``025_speed_grade_150.rst``, F        sign-off      +0.129  0.0     +0.084f  0         0    1,588,187
   026  ``026_grade_alarm_eco.rst``           ECO sign-off  +0.129  0.0     +0.084f  0         0    1,588,445
   027  ``027_three_way.rst``, 60 um gap      global route  -1.919  -22.74  +0.232   0         ..   ..
   027  ``027_three_way.rst``, 140 um gap     sign-off      +0.220  0.0     +0.098f  0         0    2,005,957
   028  ``028_spare_eco.rst``, base           sign-off      +0.166  0.0     +0.099f  0         0    2,013,145
   028  ``028_spare_eco.rst``, ECO            ECO sign-off  +0.131  0.0     +0.099f  0         0    2,013,145
   029  ``029_transition_limit.rst``, xde     sign-off      +0.253  0.0     +0.091f  0         0    1,583,788
   029  ``029_transition_limit.rst``, ECO     ECO sign-off  +0.253  0.0     +0.091f  0         0    1,584,065
   029  ``029_transition_limit.rst``, 150     sign-off      +0.120  0.0     +0.098f  0         0    1,595,057
   029  ``029_transition_limit.rst``, 150     ECO sign-off  +0.114  0.0     +0.059f  0         0    1,595,371
        ECO
   029  ``029_transition_limit.rst``, 3w      sign-off      +0.298  0.0     +0.117f  0         0    2,033,117
   029  ``029_transition_limit.rst``, 3w      ECO sign-off  -0.257  -0.520  +0.118f  0         0    2,033,117
        ECO
   030  ``030_spare_eco_closure.rst``, 1      ECO route     -0.104  -0.129  ..       ..        0    2,033,117
   030  ``030_spare_eco_closure.rst``, 2      ECO sign-off  +0.263  0.0     +0.123f  0         0    2,033,117
   031  ``031_power_recovery.rst``, xde       sign-off      +0.291  0.0     +0.087f  0         0    1,577,924
   031  ``031_power_recovery.rst``, ECO       ECO sign-off  +0.229  0.0     +0.076f  0         0    1,578,217
   031  ``031_power_recovery.rst``, 150       sign-off      +0.244  0.0     +0.060f  0         0    1,580,690
   031  ``031_power_recovery.rst``, 150       ECO sign-off  +0.244  0.0     +0.038f  0         0    1,580,957
        ECO
   031  ``031_power_recovery.rst``, 3w 1      sign-off      +0.300  0.0     +0.099f  0         0    2,014,362
   031  ``031_power_recovery.rst``, 3w 2      partial       +0.344  0.0     +0.067f  ..        ..   ..
   031  ``031_power_recovery.rst``, 3w 2      partial       +0.344  0.0     +0.067f  ..        ..   ..
        ECO
   032  ``032_reset_handshake.rst``, xde      partial       +0.274  0.0     +0.052f  0         ..   ..
   032  ``032_reset_handshake.rst``, ECO      partial       +0.274  0.0     +0.052f  ..        ..   ..
   032  ``032_reset_handshake.rst``, 150      GDS, views    -0.162  -0.319  +0.339   0         ..   ..
   032  ``032_reset_handshake.rst``, 150      GDS           +0.207  0.0     +0.296   36        ..   ..
        trial
   032  ``032_reset_handshake.rst``, 150      ECO route     -0.118  -0.231  +0.339   ..        ..   ..
        ECO
   032  ``032_reset_handshake.rst``, 3w       partial       +0.368  0.0     +0.086f  0         ..   ..
   034  ``034_lane_signoff.rst``, xde         sign-off      +0.441  0.0     +0.062f  0         0    1,576,702
   034  ``034_lane_signoff.rst``, ECO         ECO sign-off  +0.404  0.0     +0.062f  0         0    1,576,962
   034  ``034_lane_signoff.rst``, 150         sign-off      +0.146  0.0     +0.067f  0         0    1,599,849
   034  ``034_lane_signoff.rst``, 150         ECO sign-off  +0.144  0.0     +0.067f  0         0    1,600,121
        ECO
   034  ``034_lane_signoff.rst``, 3w          sign-off      +0.301  0.0     +0.088f  0         0    2,034,937
   034  ``034_lane_signoff.rst``, 3w          ECO sign-off  +0.120  0.0     +0.088f  0         0    2,034,937
        ECO
   035  ``035_listed_misses.rst``             RTL checks    ..      ..      ..       ..        ..   ..
   036  ``036_pending_misses.rst``, xde       sign-off      +0.441  0.0     +0.062f  ..        ..   ..
   036  ``036_pending_misses.rst``, ECO       ECO sign-off  +0.404  0.0     +0.062f  ..        ..   ..
   036  ``036_pending_misses.rst``, 150       sign-off      +0.146  0.0     +0.067f  ..        ..   ..
   036  ``036_pending_misses.rst``, 150       ECO sign-off  +0.144  0.0     +0.067f  ..        ..   ..
        ECO
   036  ``036_pending_misses.rst``, 3w        sign-off      +0.301  0.0     +0.088f  ..        ..   ..
   036  ``036_pending_misses.rst``, 3w        ECO sign-off  +0.120  0.0     +0.088f  ..        ..   ..
        ECO
   036  ``036_pending_misses.rst``            RTL checks    ..      ..      ..       ..        ..   ..
   037  ``037_rtl_checks_rows.rst``           RTL checks    ..      ..      ..       ..        ..   ..
   ===  ====================================  ============  ======  ======  =======  ========  ===  ==========

Runs 1 and 5 of record 011 give slack after the tree, since global route
stopped on the overflow. Record 025 is the 150 MHz grade (6.667 ns):
layout A is the release flow at that period, F the kept layout, and its
clean ``make signoff`` repeated the base and ECO figures of run 024.
Record 026 is the alarm ECO of the grade (``xde_150_eco``), whose clean
``make signoff`` repeated the figures of runs 024 and 025 for the other
three levels. Record 027 is the three-way derivative (``xde_3w``) on its
own outline: the first layout with the base's 60 um column gap, whose
global route overflowed before its final passes, and the layout with a
140 um gap. Record 028 is ``xde_3w`` laid out again with spare cells, in
the first row, and its metal-only alarm revision ``xde_3w_eco``. Record
029 lays all six levels out again to the 1.25 ns data transition limit of
release 1.6. Record 030 builds ``xde_3w_eco`` again on the routed
``xde_3w`` of run 029: trial 1 with spares aimed at the median of their
pins and base nets released from over their outputs, whose figures are
those of the ECO's cost report, and trial 2, which also splits the abort
OR and is the released layout. Record 031 is the power recovery of release
1.7 on all six levels: the clean ``make signoff`` of the first candidate,
whose derivative (3w 1) failed only the clock fanout, and the derivative
and its ECO of the candidate (3w 2), judged by sign-off's power, slack,
clock and electrical checks alone. Record 032 repairs the ring access
across a core reset and lays all six levels out again in the development
build, judged by part of the sign-off checks (partial) or, for the grade,
by the flow's routed report; the 150 trial routes with the incremental
routes alone and lets their overflow through. Run 033 lays all six levels out again
with the repair of the register-access handshake, and record 034 gives
the whole sign-off runs of those layouts in the clean ``make signoff`` of
``b3d2f80``, with the overflow of the global-route judge. Record 035 is
the step of RTL checks alone, in a fresh clone, with the mutant proofs
that end undecided reported as listed misses; it lays nothing out.
Record 036 is the clean ``make signoff`` of ``5d82113``, with the
undecided proofs as rows of ``signoff/pending``; its step of RTL checks
failed on a fourth undecided proof, and record 037 is that step alone
with a row for it.
Runs 013 to 015 give routed slack on extracted
parasitics scaled per corner by a script since removed. Runs 016, 017,
022 to 026 give the figures of the whole sign-off run, on its own extraction, and its DRC column counts both
the router's and the kit deck's markers. The mark ``..`` stands for a figure that
the run did not produce.

The kit's DRC deck, run on the GDS of run 013, found only
``metal1_pin_Offgrid``, all inside the kit's SRAM layouts (run 014).
