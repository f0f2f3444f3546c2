r06: clock tree with the macro clock pins on the register tree (stopped)
========================================================================

The r04 placement (commit c9c945a) carried on into the clock tree with the
hooks of commit f348831. Eight threads. The run was stopped by hand during
repair after the tree, once r07 showed a faster digit add, since a
routed database of the old RTL would not have been used.

The hooks took all 24 register-file clock pins off their lanes' gated clocks
and joined each one to the nearest leaf net of the same lane after the
tree::

  pre_cts: took 24 macro clock pins off their nets
  post_cts: g_lane\[0\].u_lane/g_bank\[0\].u_bank/u_regfile/rclk on clknet_leaf_11_g_lane\[0\].u_lane\/gated_clk (driver 9.7 um away)
  ...
  [INFO CTS-0098] Clock net "core_clk_regs"
  [INFO CTS-0099]  Sinks 4588
  [INFO CTS-0100]  Leaf buffers 163
  [INFO CTS-0098] Clock net "g_lane\[2\].u_lane\/gated_clk"
  [INFO CTS-0099]  Sinks 1310
  [INFO CTS-0100]  Leaf buffers 50

=========================================  ================
figure                                     r06
=========================================  ================
setup WNS, placed (r04)                    -109.1 ps
setup WNS after the tree, before repair    -144.5 ps
setup WNS after 1,187 repair iterations    -44.8 ps
setup TNS after 1,187 repair iterations    -9.84 ns
violating endpoints                        489
=========================================  ================

Repair was slow: about 25 minutes for 1,187 iterations with all 489
endpoints still failing, every one of them a lane's WB register. The lanes'
clock gates sit 180 ps into the tree and the registers on the free clock
378 ps, which leaves the gate enables 233 ps short of a full period
(report_clock_skew). Their paths are short and did not fail.

What it decided: the macro clock hooks work and stay. Hold, routing and
the final database were not reached.
