handoff-1: constraints of both modes, scan chains and the timing models
=======================================================================

``make handoff`` handed off the functional constraints alone, and nothing
compared the timing models with the block. The hand-off step now also writes
``umq_filter.func.sdc`` and ``umq_filter.shift.sdc``, each read back against
the hand-off netlist (unmatched objects, clocks and periods, the value of
scan_en, ``check_setup`` with ``-no_input_delay``), and
``umq_filter_chains.txt``, traced from each scan_in through every flop to its
scan_out. Each corner's Liberty view is then timed in a top of its own in
OpenSTA and compared with the routed database and its SPEF, one corner a
session, on 16 figures of the port groups (``flow/check_handoff_arcs.tcl``).
A figure that is missing or differs by more than 2 ps fails the step. The
manifest names the commit and whether the working tree was clean.

handoff-1 (base) and handoff-narrow-1 ran on 6c0c910 with the scripts in the
working tree, on the freeze-1 and narrow-2 layouts, before the clock change of
clock-2. The release run release-1 repeated both on the release layouts.

Arcs against the block
----------------------

Three of the sixteen figures of the base at each corner in release-1, in ps.
"Block" is the routed database with its SPEF, "view" the Liberty view. The OCV
columns take the functional constraints' derates in the block, and 0.95 and
1.05 on the view's cell delays only. Outputs give the arrival after the edge
at the clock pin, inputs the setup needed at the pin.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Block
     - View
     - Block, OCV
     - View, OCV
   * - core_clk to result_data, late
     - SS / TT / FF
     - 562.1 / 404.8 / 315.5
     - 562.1 / 404.9 / 315.6
     - 590.2 / 425.1 / 331.3
     - 590.2 / 425.2 / 331.4
   * - hdr_* setup to core_clk
     - SS / TT / FF
     - 91.1 / 34.3 / 8.8
     - 119.7 / 54.6 / 23.3
     - 119.7 / 54.6 / 23.3
     - 119.7 / 54.6 / 23.3
   * - AHB-Lite inputs setup to fab_clk
     - SS / TT / FF
     - 483.1 / 312.2 / 217.5
     - 514.6 / 333.6 / 233.1
     - 514.6 / 333.6 / 233.1
     - 514.6 / 333.6 / 233.1

The judged columns agree within 0.4 ps at every corner in both revisions::

  handoff arcs: PASS, 48 figures at 3 corners within 2.0 ps of the block, worst 0.4 ps (readys late TT)

The plain columns show what the models carry. For every input the view's
plain figure equals the block's derated one, and for every output it equals
the block's plain one. The setup and hold checks of the views therefore
already hold the block's OCV, while the clock-to-output arcs and the clock
tree paths hold none. The README and the integration notes had said that the
views carry no OCV at all. *Integration of umq_filter* now tells the chip to
derate the views' cell delays as its own and not their checks.

Other findings
--------------

- Timed with ideal clocks, a view moves its clock tree path from its
  clock-to-output arcs into its checks. The base's SS view in handoff-1 gave
  313 ps from core_clk to result_data instead of 584 ps, and with several
  corners in one session the FF view gave 54 ps instead of 156 ps. The
  integration notes require propagated clocks.
- The functional constraints bound fab_rst_n into the core domain to 2 ns,
  which a view cannot hold. The views check fab_rst_n against fab_clk and, as
  a synchronous input, against core_clk. The integration notes give the false
  path that cuts the core_clk checks, tried in OpenSTA on the base's SS view
  of handoff-1 only, and the condition under which the fab_clk checks imply
  the bound.
- With scan_en held high, OpenSTA passes no clock through a clock gate, so
  the shift constraints leave 2,642 endpoints behind the 31 clock gates
  unclocked. The read-back counts them and passes over them.

Checks seen to fail
-------------------

Each new check was run on bad inputs. The constraints read-back failed on a
renamed reference pin, a renamed port, scan_en held at 1, the input delays of
hwdata[3] removed and a changed period. The missing input delay passed until
``check_setup`` got ``-no_input_delay``, which is how that gap was found. The
arc check failed on the setup arc of hdr_data[5] deleted from the SS view, on
the TT view put in place of the SS view (16 faults), on a missing figure file
and on an unreadable line. The chain trace failed on a disconnected SI pin and
on two SI nets swapped between a fab_clk and a core_clk flop. The manifest
step stopped without a commit to name, and the table generator of the
integration notes stopped on a stale clock report, a LEF that differs from
its manifest, pins that differ between the revisions other than the result
pins, and a missing table marker.

Not checked
-----------

- No timing run compared the written constraints with sign-off's own timing
  of the source constraints. Their reference pins for the port budgets were
  chosen in an SS session and serve every corner.
- No shift timing ran on the hand-off netlist, and no chip-level route used
  the abstract, which obstructs M1 to M8 over the whole outline with the pin
  shapes on M4 and M5 inside it.
- The views' setup checks of core_rst_n against both clocks were not compared
  with anything in the block.
