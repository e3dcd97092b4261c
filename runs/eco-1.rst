eco-1: metal revision 1 on the release-1.1 layouts
==================================================

The register map had two faults that software meets at once: a CONTROL read
got ERROR, so a boot-time dump of the map took a bus fault, and there was no
ID register. The RTL now lets a CONTROL read complete with OKAY and zero and
adds ID at 0x010 (0x00001801), and the change was made in metal alone on the
routed layouts of release 1.1, base and narrower revision, with spare cells.
The plan is in the specification's section Late changes.

eco-1 is ``make signoff`` on 1e18315 in a fresh worktree with an empty
build folder. It synthesized the release-1.1 RTL that the build gets back
from ``eco/metal1.patch``, rebuilt both layouts, made the change with the
metal stage and signed off both revisions. runs/signoff.csv was then
recorded on the same layouts by ``signoff run ... --record``, once for each
revision, as the release bars do not allow ``--record``.

Results
-------

::

  SIGNOFF PASS umq_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check-reset               PASS  609 samples, 10 STATUS reads, 0 failures
  check-scan                PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  check-floorplan           PASS  15 rules
  check-clock               PASS  SS: PASS, insertion 282.0 ps, skew 32.1 ps, port registers 14.0 ps; FF: PASS, insertion 174.3 ps, skew 20.9 ps, port registers 8.8 ps
  SIGNOFF PASS umq_filter-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  narrow-check-scan         PASS  8 chains of 5087 flops, 2593 bits compared, 0 failing
  narrow-check-floorplan    PASS  15 rules
  narrow-check-clock        PASS  SS: PASS, insertion 288.0 ps, skew 56.3 ps, port registers 11.1 ps; FF: PASS, insertion 177.8 ps, skew 32.4 ps, port registers 7.4 ps
  check-narrow-pins: PASS, 319 pins in place, 162 result pins moved 10908 dbu west with their order and pitch
  PASS  frozen       3 of 3 items passed, 21 s      (make narrow-logic)
          note: logic: frozen.except allows 3 changes

Every other project check passed as well (utilization 50.0% and 52.6%, SLVT
2.3% on both). gatesim ran the bench, with its new register checks, on both
changed netlists, and equiv and rtl proved them against the synthesis of the
changed RTL and against the RTL. In CI the same edits on the placed database
are proved in two steps (the synthesis against the RTL, then the changed
netlist against the synthesis), each in well under a minute. A one-step
proof of the changed netlist against the RTL ended without an answer after 5
minutes, with either synthesis's stages as hints.

The layouts that the change starts from equal release-1.1's. Checksums of
the finished DEF and netlist, the same in eco-1 and in the release run
release-1.1:

.. list-table::
   :header-rows: 1

   * - File
     - md5
   * - base ``finish/umq_filter.def``
     - 461c0834fcdcf6db98cc046e4d596390
   * - base ``finish/umq_filter.v``
     - 29f5005c240a1c42cfc13ce972825465
   * - narrow ``finish/umq_filter.def``
     - b18667a98faedca6c964786569143aae
   * - narrow ``finish/umq_filter.v``
     - 756556158983b4d5ef45fa289f8429a0

The changed layouts came out the same in eco-1 and in the working build
before it (base ``metal/umq_filter.def`` 121768f97a660e12365002053d118ac0,
narrow afc141d8bf94108cfffaceca1a0ef510).

Spares taken
------------

Each revision took 19 gates and one flop, all from its four fabric
clusters by the south edge. The distance is from the spare to the farthest
cell that it joins (the drivers of its inputs and the loads of its output),
centre to centre, as the change's record gives it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Base
     - um
     - Narrower revision
     - um
   * - any_11_9
     - spare_00_ao221x1_0
     - 23.9
     - spare_00_ao221x1_0
     - 24.8
   * - any_8_6
     - spare_01_ao221x1_0
     - 33.3
     - spare_01_ao221x1_0
     - 32.4
   * - any_5_2_1
     - spare_02_ao221x1_0
     - 44.2
     - spare_02_ao221x1_0
     - 42.1
   * - any_0_size
     - spare_03_ao221x1_0
     - 50.5
     - spare_03_ao221x1_0
     - 48.2
   * - zero_11_6
     - spare_00_nor2x1_0
     - 5.2
     - spare_01_nor2x1_0
     - 6.9
   * - zero_5_0_size
     - spare_03_nor2x1_0
     - 15.6
     - spare_02_nor2x1_0
     - 14.5
   * - word_low
     - spare_00_ao32x1_0
     - 30.6
     - spare_00_ao32x1_0
     - 31.2
   * - one_of_3_4
     - spare_00_xor2x2_0
     - 29.5
     - spare_00_xor2x2_0
     - 28.4
   * - late_miss
     - spare_00_nand2x1_0
     - 7.0
     - spare_00_nand2x1_0
     - 2.1
   * - late_read
     - spare_01_nor2x1_0
     - 31.5
     - spare_00_nor2x1_0
     - 22.2
   * - error_fixed_n
     - spare_00_oai21x1_0
     - 25.1
     - spare_00_oai21x1_0
     - 25.6
   * - error_fixed
     - spare_00_invx1_0
     - 4.7
     - spare_00_invx1_0
     - 4.9
   * - read_id_next
     - spare_01_ao32x1_0
     - 32.0
     - spare_01_ao32x1_0
     - 34.9
   * - read_id_n (flop)
     - spare_01_sdfhx1_0
     - 14.3
     - spare_01_sdfhx1_0
     - 8.3
   * - read_id
     - spare_01_invx1_0
     - 4.8
     - spare_01_invx1_0
     - 2.9
   * - rdata_0_fixed
     - spare_02_ao32x1_0
     - 10.4
     - spare_02_ao32x1_0
     - 9.8
   * - rdata_11_n
     - spare_01_invx1_1
     - 5.9
     - spare_01_invx1_1
     - 8.0
   * - rdata_11_fixed
     - spare_01_nand2x1_0
     - 9.5
     - spare_01_nand2x1_0
     - 11.8
   * - rdata_12_n
     - spare_03_invx1_0
     - 3.5
     - spare_03_invx1_0
     - 4.4
   * - rdata_12_fixed
     - spare_02_nand2x1_0
     - 9.1
     - spare_03_nand2x1_0
     - 26.2

The names match because both revisions number their fabric clusters 00 to
03, but the cells are each revision's own. The flop went on
``clknet_leaf_3_fab_clk`` and into chain 7 ahead of
``u_ahb_regs.seed1[14]`` in the base, and on ``clknet_leaf_2_fab_clk``
ahead of ``u_apply_fabric.req_seed0[19]`` in the narrower revision. The
four AO221 are the only ones in the fabric clusters, so the address ORs
spread over all four clusters, and six connections in the base and five in
the narrower revision are longer than the 30 um of the spare rule. The
record ``metal/metal.txt`` of each revision lists every pin.

Frozen figures and routing
--------------------------

.. list-table::
   :header-rows: 1

   * - [frozen], against the revision's release-1.1 DEF
     - Base
     - Narrower revision
   * - base_layers, pins, outline, ports
     - 0 changes each
     - 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 48
     - 52

The stage touched 48 nets in each revision (20 new ones, the 12 address,
size and write buffers' outputs, the error term, the three old hrdata
signals, the ties of the taken spares, the clock leaf, the scan enable and
the chain net). It destroyed their wires and the router took them again
with every other wire in place: three passes from 8 markers to none in the
base, and from 7 to none in the narrower revision, about one second each.
To clear its markers the router of the narrower revision also moved the
wires of four nets that the change did not touch (``make metal-routes``)::

  compare-routes: 52 nets routed anew (48 touched by the change, 4 others), 0 removed, 0 touched nets with their old routing
    not touched, routed anew: _10978_
    not touched, routed anew: _20354_
    not touched, routed anew: fab_rst_n
    not touched, routed anew: net951

Wire length grew by 639 um in the base (327,239 to 327,878 um) and by 645
um in the narrower revision, and vias by 246 and 299.

Before and after
----------------

Release-1.1 figures are from the release run release-1.1, after figures
from eco-1. Timing is sign-off's in ps, worst over the func mode unless
noted. The path groups come from ``make compare-timing
REFERENCE_SIGNOFF=...`` (``flow/compare_timing.py``), which reads every
endpoint's slack and every clock sink's arrival from both sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Base 1.1
     - Base eco-1
     - Narrow 1.1
     - Narrow eco-1
   * - setup, SS / FF
     - +88.2 / +285.8
     - +88.2 / +285.8
     - +71.0 / +285.1
     - +71.0 / +285.1
   * - hold, SS / FF
     - +24.1 / +7.8
     - +24.1 / +7.7
     - +33.6 / +8.4
     - +33.7 / +8.4
   * - shift setup SS, hold FF
     - +704.7 / +7.8
     - +704.5 / +7.7
     - +714.2 / +8.4
     - +714.2 / +8.4
   * - hrdata ports setup, SS / FF
     - +597.9 / +785.5
     - +548.2 / +762.8
     - +578.7 / +777.7
     - +561.2 / +771.4
   * - hrdata ports hold, FF
     - +61.6
     - +61.6
     - +62.1
     - +61.9
   * - error_first D setup, SS / FF
     - +463.5 / +736.0
     - +409.3 / +709.6
     - +443.2 / +721.2
     - +368.0 / +686.3
   * - error_first D hold, FF
     - +17.2
     - +22.7
     - +15.3
     - +25.0
   * - new flop D setup SS, hold FF
     -
     - +407.8 / +19.8
     -
     - +367.7 / +23.0
   * - other AHB flags D hold, FF
     - +20.5
     - +29.9
     - +21.9
     - +34.5
   * - shift hold FF into and out of the new flop
     -
     - +18.5 / +22.1
     -
     - +15.8 / +24.1
   * - fab_clk sinks, spread, latest, SS
     - 164, 2.2, 100.2
     - 165, 2.2, 100.4
     - 164, 1.6, 98.6
     - 165, 1.6, 98.7
   * - core_clk skew, insertion SS (check-clock)
     - 32.1, 281.9
     - 32.1, 282.0
     - 56.3, 288.0
     - 56.3, 288.0
   * - IR drop, worst rail
     - 0.74% (4.7 mV)
     - 0.74% (4.7 mV)
     - 0.92% (5.8 mV)
     - 0.92% (5.8 mV)
   * - power, workload at SS
     - 53.52 mW
     - 53.53 mW
     - 53.55 mW
     - 53.56 mW
   * - DRC (sampled windows), LVS
     - pass (69 of 345), pass
     - pass (69 of 345), pass
     - pass (66 of 330), pass
     - pass (66 of 330), pass

The worst setup and hold of both revisions did not move by more than
0.2 ps. The margins that moved by more than a few picoseconds are all on
paths through the change, and the paths were read:

- error_first D setup, -54 ps (base) and -75 ps (narrow). The worst path
  still starts at hwdata[0] and runs through the old error logic to the
  AND5 of the error term, and now adds the spare OAI21 and INV (53 ps in the
  base). In the narrower revision the AND5 also drives the AO32 of
  read_id_next in cluster 01, 35 um away, which adds 21 ps to the AND5
  itself (6.3 fF against 3.1 fF)::

    2    6.3   98.2 1618.7 ^ _38670_/Y (AND5x1_ASAP7_75t_R)
    1    0.9   37.4 1656.1 v spare_00_oai21x1_0/Y (OAI21x1_ASAP7_75t_R)
    1    1.4   26.4 1682.5 ^ spare_00_invx1_0/Y (INVx1_ASAP7_75t_R)

- hrdata setup, -50 ps (base) and -18 ps (narrow). Bits 11 and 12 pass an
  INV and a NAND2 between their old OR tree and the output buffer, bit 0 an
  AO32, and the worst of them, hrdata[12] in the base, gains 50 ps::

    1    1.1   25.0  417.5 ^ _22521_/Y (INVx1_ASAP7_75t_R)
    1    1.5   21.0  438.5 v spare_03_invx1_0/Y (INVx1_ASAP7_75t_R)
    1    1.7   29.2  467.7 ^ spare_02_nand2x1_0/Y (NAND2x1_ASAP7_75t_R)
    1    9.8   66.6  534.2 ^ output5163/Y (BUFx2_ASAP7_75t_R)

- Hold into error_first and the other AHB flags, +5 to +30 ps. The address,
  size and write buffers now drive one to three more pins over longer wires,
  so every path from those inputs is slower, which adds hold margin and
  costs the other flags 1 to 3 ps of setup.

- Shift: the new flop takes its SI from ``u_ahb_regs.seed0[3]`` (base) and
  drives the SI of the flop after it directly. Both links hold at FF with
  15.8 ps or more, so the restitch needed no delay cell and no base-layer
  change.

The fab_clk tree gained one sink on an existing leaf, and its spread and
latest arrival moved by 0.2 ps at most. The 0.1 ps of core_clk insertion in
the base comes from the rerouted neighbours' coupling, as no core_clk net was
touched.

Not checked
-----------

- DRC is sampled by the sign-off command (69 of 345 and 66 of 330 windows).
  Markers in the rules that stock blocks break too, which sign-off does not
  judge, grew from 47,490 to 47,494 (base) and from 45,496 to 45,503
  (narrow). They were not read one by one.
- No chip-level run used the new views.
- The mutants check's own draw put no mutant on the new RTL lines. The
  bench's coverage of those lines rests on extra draws and on faults made by
  hand (``runs/tb-2.rst``).
