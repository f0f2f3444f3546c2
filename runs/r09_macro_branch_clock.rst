r09: macro clock pins one level above the leaves (not kept)
===========================================================

An experiment on the placement of the clean-checkout run of commit deb954b
(the same database as r08's flow, eight threads). The clock tree step was
run again with a changed ``flow/post_cts.tcl`` that joined each
register-file clock pin to the branch net, one level above the leaves,
whose driver was nearest to it. The run was stopped during repair at
global route.

Cause. In the run it started from, the macros hang on leaf nets and their
clock arrived after that of the S1 registers that capture their read data::

  clkbuf_leaf_41_g_lane[1].u_lane/g_bank[0].u_bank.clk/Y (BUFx12)   402.6 ps
  g_lane[1].u_lane/g_bank[0].u_bank.u_regfile/rclk                  418.1 ps
  ... capture: clkbuf_leaf_22_... /Y (BUFx12)                        376.3 ps
  g_lane[1].u_lane/s1_leading_zeros[5]$_SDFF_PP1_/CLK                377.5 ps

That is 40 ps of S1 setup lost here (and up to 90 ps on other banks), and
the same amount of hold at the macro inputs, whose derated hold time is
about 58 ps at FF. S1 was the worst path at global route there (-169 ps
before repair).

Result. The macro pins, with wires of up to 57 um, loaded the branch
buffers, and every leaf under them came later::

  535.30 source latency g_lane[0].u_lane/flush_total[79]$_SDFF_PP0_/CLK ^
 -312.41 target latency u_flush/f1_digit[79]$_DFF_P_/CLK ^
  257.89 setup skew

=============================================  ================  ================
figure                                         leaf nets         branch nets
=============================================  ================  ================
setup WNS after the tree, before repair        -9.8 ps (1)       -49.9 ps (43)
hold WNS after the tree, before repair         -73.8 ps          -163.5 ps
hold buffers after repair                      2,041             614
setup WNS at global route, before repair       -169.4 ps (80)    -159.4 ps (241)
setup WNS at global route, 260 iterations      -4.4 ps at 160    -39.0 ps
=============================================  ================  ================

Endpoint counts are in parentheses. Fewer hold buffers were needed at the
macros, but the skew that the extra load made between leaves cost more in
setup than it gained. The change is not kept. A buffer of its own for each
lane's macro clocks, driven from a branch net and placed by the macros,
would avoid loading the branches, and is left for a later run.
