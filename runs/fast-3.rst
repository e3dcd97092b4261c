fast-3: a higher hold margin for the grade
==========================================

fast-2 met hold at FF by 3.8 ps. The grade's settings then repaired hold to
15 ps instead of the base's 10 ps, in the clock tree and routing stages, as
the narrower revision does. The layout was rebuilt from the clock tree
(with the spare fix of fast-2) and signed off again.

The repairs reached their margin on their own parasitics, at the tree
(3,078 hold buffers against 2,332 with 10 ps) and at global route::

  cts    final |  13 | 3078 | 0 | +1.6% | 15.005 | 0.000 | u_core.u_index.commit_stash_value[7]/SI
  route  final | 337 |  512 | 0 | +0.3% | 15.002 | 0.000 | u_core.u_scan.floor_age[6]/SI

After detailed routing and extraction the flow read 3.6 ps, and sign-off
+4.0 ps at FF (setup +67.5 ps, every other check as in fast-2). The worst
path is the scan input of chain 7 into its first flop::

  scan_in[7] (in)                          0.0578
  input5268/Y (BUFx2_ASAP7_75t_R)          0.0772
  u_ahb_regs.write_control/SI              0.0814   arrival
  required (clock 63.8 + uncertainty 8 + hold 5.6)  0.0774
  slack                                    0.0040

The repair at global route had this path at its 15 ps margin, and the
extracted layout read it 11 ps faster, so the path lost its margin only
after detailed routing. We did not trace which wire or clock arrival moved.
A higher margin before routing did not reach it. The 15 ps setting was taken out
again: the grade keeps the base's 10 ps, and fast-4 repairs hold after
extraction instead.
