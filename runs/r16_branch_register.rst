r16: a leaf buffer for a register left on a branch net (CTS and global route from r12)
=====================================================================================

In r12 one register, ``u_flush/f1_digit[141]``, stood 37 um from its clock
driver with 114 ps of clock slew at SS on the final extraction. The ECO of
r13 gave it a clock buffer of its own, fed from the net above its driver,
and the block's clock skew rose from 76.8 to 106.9 ps. This run found the
cause and moved the fix into the clock tree stage.

Cause
-----

Timing-driven placement put the register among lane 1's registers, at
(95.86, 27.94) um, 24.2 um from the nearest other register of its tree. No
other sink lay within the 20 um cluster diameter, and the tree builder
gives a cluster of one sink no leaf buffer: it hung the register straight
on the level-4 branch net ``clknet_4_2__leaf_core_clk_regs``, whose buffer
at (65.8, 19.8) um also drives 13 leaf buffers. Nothing moved it later (1.2
um at the tree stage's legalisation, none after). It was the only register
on a branch net, one buffer shallower than the rest, so it set the block's
earliest arrival (317.8 ps at SS, against 337.2 ps for the next). The ECO
fed its buffer from the input net of the register's driver, which here was
the branch buffer, so the register moved up another level and arrived at
277.6 ps in r13.

Fix
---

``flow/post_cts.tcl`` (commit 22b8863): after the tree is built, every
register on a net that also feeds tree cells gets a BUFx12
(``clkbuf_leaf_single_N``) beside it, fed from that net. The ECO stage no
longer has a far-register step.

The clock tree stage ran again from r12's placement (ORFS restarted at
``4_1_cts``, results of synthesis and placement kept), then global route.
No detailed route or sign-off was run. Figures at SS with the placement
estimate of the wires; the spread is the range of clock arrivals over the
8,425 register clock pins:

================================================  =====================  =====================
figure                                            r12                    r16
================================================  =====================  =====================
``f1_digit[141]`` to its driver                   37.0 um                0.4 um
worst five register-to-driver distances (um)      37.0 22.6 22.2 20.5    22.6 22.2 20.5 19.6
                                                  19.6                   19.5
registers on branch nets                          1                      0
worst register clock slew                         62.5 ps                36.8 ps
insertion delay min / mean / max                  317.8 / 362.6 /        335.5 / 362.5 /
                                                  391.8 ps               391.8 ps
arrival spread: block                             74.0 ps                56.3 ps
arrival spread: flush, egress                     54.3, 35.3 ps          33.3, 35.3 ps
arrival spread: lanes 0, 1, 2                     48.9, 41.6, 35.3 ps    unchanged
hold isolation cells, hold buffers at the tree    3,021, 949             3,023, 949
stage slack, setup / hold                         +19.70 / +9.31 ps      +19.70 / +9.31 ps
global route: setup WNS, overflow                 +14.48 ps, 0           +19.99 ps, 0
global route: hold buffers (endpoints)            514 (303)              101 (288)
================================================  =====================  =====================

The fall from 514 to 101 hold buffers at global route is not explained
yet. The routed clock slew and sign-off's skew of this tree are measured
only once a full run uses it (the quantize revision's run and the next
clean ``make signoff``).
