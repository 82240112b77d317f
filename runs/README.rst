======
Runs
======

This table keeps one row for every flow run that decided something, failed
ones included. Runs are named by their record in this folder (NAME.rst) and
tied to the design by the short hash of the commit they were made from.

Timing is at SS with the parasitics the stage has (estimated before routing,
extracted after). WNS and TNS are setup figures, and hold is the worse hold
slack of SS and FF. Overflow is the global-route overflow, DRC the violation
count after detailed routing, and area the instance area, macros included. The
SRAM timing views are typical only, so every timing figure here is an estimate.

===================  ========  ===============  ========  ========  =========  ========  ======  ==========
Run                  Commit    Stage reached    WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)
===================  ========  ===============  ========  ========  =========  ========  ======  ==========
first_synthesis      6f156aa   synthesis, 32    -         -         -          -         -       27,222
first_synthesis      6f156aa   synthesis, 16    -         -         -          -         -       26,617
trial_placement      50a0714   placement        +3.3      0         -          -         -       27,527
trial_placement      3e3c018   placement        +4.4      0         -          -         -       27,492
clock_tree           9399254   clock tree       -124.5    -4.1      -98.6      -         -       -
first_layout         9399254   repair on tree   +5.2      0         +8.4       -         -       -
first_layout         9399254   global route     +5.3      0         +9.6       0         -       -
first_layout         60b1943   detailed, 20%    -         -         -          -         -       -
first_layout         d5b939d   detailed, 1st    -         -         -          -         65,712  -
first_layout         ef83f6d   detailed, clean  -20.3     -0.03     -40.2      -         0       -
first_layout         ef83f6d   ECO, Vt swap     +23.7     0         -2.9 func  -         0       -
scan_order           scratch   repair on tree   +5.2      0         +4.5       -         -       -
scan_order           scratch   global route     +4.8      0         +10.0      0         -       -
second_pass          efac2c2   repair on tree   +4.0      0         +4.8       -         -       -
second_pass          e6d1911   global route     +5.0      0         +5.8       0         -       -
second_pass          e6d1911   detailed, clean  +5.3      0         -          -         0       -
second_pass          e6d1911   ECO, own timing  +16.7     0         -10.1      -         0       -
second_pass          e6d1911   ECO, sign-off    +12.6     0         -18.2      -         0       -
entry_gates          be811cb   synthesis        -         -         -          -         -       24,880
entry_gates          be811cb   placement        +3.6      0         -          -         -       27,423
clock_tree_designed  af17136   placement        -18.4     -         -          -         -       -
clock_tree_designed  af17136   clock tree       -36.2     -         -49.7 FF   -         -       -
clock_tree_gated     c4223e4   clock tree       -137.5    -         -47.0 FF   -         -       -
third_pass           96b3efc   global route     +10.6     0         +2.9       0         -       -
third_pass           96b3efc   detailed, clean  +6.4      0         -0.9       -         0       -
third_pass           96b3efc   ECO, own timing  +13.5     0         -0.9       -         0       -
leakage_recovery     d3a685b   Vt swap, trial   +5.1      0         +8.5       -         -       -
leakage_recovery     28f8117   Vt swap, routed  +5.2      0         -2.2       -         0       -
fourth_pass          8f39bfe   repair on tree   +6.0      0         +9.6       -         -       -
fourth_pass          8f39bfe   global route     -         -         -          27,870    -       -
fourth_pass          79acadd   clock tree       -42.0     -0.34     -51.0      -         -       -
fourth_pass          79acadd   repair on tree   +5.6      0         +7.4       -         -       -
fourth_pass          79acadd   global route     +11.3     0         +5.0       0         -       -
fourth_pass          fad9cc3   global route     -         -         -          2         -       -
fourth_pass          c0e20d9   3 route passes   -         -         -          -         53,071  -
fifth_pass           scratch   clock tree       -         -         -          339       -       -
fifth_pass           ec73f2a   repair on tree   +11.2     0         +5.1       -         -       -
fifth_pass           ec73f2a   global route     +11.5     0         +5.1       0         -       -
fifth_pass           ec73f2a   detailed, 1st    -         -         -          -         75,545  -
fifth_pass           ec73f2a   detailed, clean  -         -         -          -         0       -
fifth_pass           ec73f2a   ECO, own timing  +17.4     0         -2.1       -         0       -
fifth_pass           7897210   ECO, sign-off    met       0         -2.1       -         0       -
fifth_pass           7897210   leakage, own     +5.3      0         +0.2       -         0       -
fifth_closing        d05f54a   final, sign-off  +17.5     0         -2.1       -         237     -
fifth_closing        d05f54a   leakage, own     +5.3      0         +0.2       -         0       -
fifth_closing        77b2337   synthesis        -         -         -          -         -       24,592
fifth_closing        8a045f3   global route     -41.6     -0.05     -0.3       0         -       -
sixth_pass           c41ed73   repair on tree   +15.1     0         +4.2       -         -       -
sixth_pass           c41ed73   global route     +6.5      0         -0.0       0         -       -
sixth_pass           65af84b   final glob. rte  -         -         +5.4 FF    74        -       -
sixth_pass           65af84b   detailed, 1st    -         -         -          -         75,547  -
sixth_pass           65af84b   detailed, 64th   -         -         -          -         1       -
sixth_pass           65af84b   ECO, own timing  +21.2     0         +1.7       -         1       -
sixth_signoff        3a77432   final, sign-off  +19.5     0         +1.7       -         1       -
seventh_pass         2a829da   repair on tree   +14.6     0         +4.2       -         -       -
seventh_pass         2a829da   global route     -2.5      -0.00     +4.3       0         -       -
seventh_pass         d842868   final glob. rte  -         -         +6.2 FF    0         -       -
seventh_pass         458d79b   detailed, 1st    -         -         -          -         77,040  -
seventh_pass         458d79b   detailed, 2nd    -         -         -          -         16,817  -
seventh_pass         472ab24   rebuild, synth.  -         -         -          -         -       -
seventh_pass         472ab24   global route     -2.5      -0.00     +4.3       0         -       -
seventh_pass         472ab24   detailed, 13th   -37.9     -0.16     +26.9 SS   -         0       -
seventh_pass         472ab24   ECO, own timing  +23.1     0         +4.9 FF    -         0       -
seventh_signoff      d2805cc   final, sign-off  +14.6     0         +4.9       -         0       -
eighth_pass          c9f9182   repair on tree   +11.4     0         -1.4       -         -       -
eighth_pass          c9f9182   global route     +14.3     0         +5.1       0         -       -
eighth_pass          c9f9182   detailed, 1st    -         -         -          -         56,362  -
eighth_pass          c9f9182   detailed, 17th   -52.6     -0.59     +29.9 SS   -         0       -
eighth_pass          c9f9182   ECO, own timing  +23.6     0         +3.1 FF    -         0       -
===================  ========  ===============  ========  ========  =========  ========  ======  ==========
