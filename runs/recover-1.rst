recover-1: hold census of fast-4, and the gap before the eco round
=================================================================

The grade of release 1.3 (fast-4) ends with 4,310 hold buffers in 29,571
cells. This record counts them by where they sit and what they repair, and
traces the gap between the repair's estimate before detailed routing and the
extracted layout that made the eco round necessary. Nothing was rebuilt: the
figures come from the release-1.3 build of the grade.

Census
------

``make fast-census CENSUS_STAGE=eco`` (``flow/hold_census.tcl``) puts each
hold buffer in the class of the endpoint of the worst hold path through it,
dates it by the first stage whose netlist holds it, and times every endpoint
at FF on the extracted wires, then again with every hold buffer taken out and
the wires estimated from the placement. The repair's extra 16 ps at the SRAM
clock pins is left out, so the slack is sign-off's view at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
     - Tree stage / routing / eco
     - Endpoints
     - Worst / mean slack with (ps)
     - Worst / mean slack without (ps)
   * - Scan input, chain neighbour to neighbour
     - 3,482
     - 1,931 / 455 / 1,096
     - 2,578
     - +17.4 / +27.7
     - -16.1 / +7.4
   * - Ports (scan_in and the header, probe and result inputs)
     - 345
     - 190 / 40 / 115
     - 161
     - +6.8 / +22.6
     - -27.0 / -5.6
   * - SRAM write data
     - 373
     - 179 / 162 / 32
     - 296
     - +39.4 / +56.6
     - -10.9 / +22.6
   * - SRAM address
     - 29
     - 8 / 19 / 2
     - 21
     - +40.8 / +53.5
     - +13.5 / +27.0
   * - SRAM enables
     - 7
     - 3 / 4 / 0
     - 6
     - +44.3 / +53.4
     - +14.3 / +27.6
   * - SRAM mask
     - 0
     -
     - 0
     -
     -
   * - Functional, register to register
     - 74
     - 9 / 61 / 4
     - 61
     - +28.8 / +38.6
     - +9.6 / +21.8

By macro, u_key1 (111), u_key0 (66), u_sum1 (63) and u_chain1 (59) hold most
of the SRAM buffers, all on write data. Of the 4,310 buffers 613 had been
sized up to BUFx4 by later repairs. 2,111 stand alone, and 946 runs of two,
101 of three and one of four make up the rest.

The specification's section Hold buffers expected two or three BUFx2 on each
of 1,312 SRAM input pins. The census shows 409 buffers on 323 SRAM pins
instead. The SRAM clock pins arrive on average 11 ps after the registers
that drive them, yet with the constraints' uncertainty alone the SRAM pins
meet hold at FF without any buffer by +22.6 ps on average. The repair's own 16 ps
at the SRAM clock pins (the clock wire pricing) then dominates: it turns that
mean into +6.6 ps, under the 10 ps margin. The 50 ps requirement is met by
the registers' clock to output and the logic in front of the pins (104 ps of
data on average).

The scan inputs carry 81% of the buffers. A scan path is a register's QN
straight into the next register's SI, about 30 ps at FF, against 5 to 6 ps of
hold and 8 ps of uncertainty. What decides is the clock. Chain neighbours
stitched by location before the tree often hang on different leaves, or one
behind a clock gate, so the credit for the common clock path stops high in
the tree and the 5% derate on both branches below stays in the check. The
mean parts of the check without buffers are 32.5 ps of data against 24.8 ps
of required time (hold, uncertainty and the unshared derate), +7.4 ps, under
the 10 ps margin. Neighbours on two leaves of one branch keep most of the
credit, for example::

  decide_pop_next[3] -> decide_pop_next[1]/SI   leaves 27 and 26 of tap2
  data arrival 173.73, required 160.42 (clock reconvergence pessimism -17.85)   +13.31 ps

Gap before the eco round
------------------------

``make fast-hold-parts`` writes the parts of every endpoint's hold check at
FF, here once on global routes of the finished cells (as the repair before
detailed routing prices them) and once on the finished layout's extraction,
and ``flow/compare_hold_parts.py`` compares the two tables. Both clocks move
7.4 ps earlier in the extraction, launch and capture alike, so the clock
cancels. The gap is in the data of the paths that start at a port::

  class        ends                  slack     data   launch  capture required   under margin
  scan-in      5079    0.12 [ -21.7  14.0]    -0.19    -7.37    -7.38    -0.32      0      6
  port         5390   -1.10 [ -19.4  10.2]    -4.02    -5.25    -7.10    -1.08      8     28
  u_ahb_regs.write_control/SI     17.37 ->  4.56   data  38.52 -> 27.16   from scan_in[7]

The worst of them are the chain heads: the wire from a scan_in port's buffer
at the die edge to the chain's first register. The estimate prices its
capacitance from the kit's layer values (13.2 fF on ``scan_in[7]``), where
the extraction finds 7.7 fF, so the estimate read the path 11.4 ps slower
than it is. Estimates made from the extraction rules
(``make fast-hold-parts HOLD_STAGE=route HOLD_PARASITICS=global_routing HOLD_RULES=1``)
bring the port class's mean error from -4.0 to -0.6 ps and predict 29 ends
under the margin where the extraction has 28. The worst head still reads
6 ps slow on global routes, which is the route's own shape.

That explains the ends under the margin, not the size of the round. The eco
round found 8 ends under 10 ps and added 1,249 buffers, because the repair
also pads ends that meet the margin narrowly. On the same finished layout,
one round of hold repair added 1,030 buffers by default and 11 with the
option that pads only the ends under the margin (both reach +10.0 ps or more
at FF)::

  Found 8 endpoints with hold violations.   final | 425 | 1030 | ... | 13.490
  Found 8 endpoints with hold violations.   final |   0 |   11 | ... | 10.072

The same padding sits in the 2,320 and 741 buffers of the two earlier
repairs.

Both reports stop on an input they cannot use, for example the census on
the placed grade, which has no hold cells yet, and the comparison on a file
that is not a table::

  FLOW FAILED: census: no hold cells in build/umq_filter_fast/spares/2_spares.odb
  compare-hold-parts: /dev/null is not a hold parts table

What the recovery does
----------------------

Each class gets its fix at the cause, written into the specification's
section on the grade: estimates from the extraction rules and repair of
missed ends only (every class), chains re-stitched by clock leaf after the
tree (scan inputs), and the merge of series runs into one hold cell and the
Vt moves after the repair. The runs that apply them are recover-2 onwards.
