clock-2: the SRAM branches of the core clock tree
=================================================

After the RTL freeze the base held the 80 ps skew target of the specification
by 1.1 ps at SS (78.9 ps in freeze-1), and freeze-1 put the growth from
57.8 ps (clock-1) down to the smaller outline. That reading was wrong. The
frozen outline is slightly larger than that of clock-1 (die 222.156 by
140.400 um against 218.430 by 137.970 um), and the clock scripts did not
change between the two. check-clock at SS named the pair::

  latest    301.4 ps  u_core.u_index.u_stash.g_key\[18\].key_q\[59\]$_DFF_P_/CLK
  earliest  222.5 ps  u_chain1.u_macro/clk

and at FF the latest register was ``u_core.u_index.u_stash.tails[156]`` at
185.2 ps against u_chain1 at 138.3 ps (46.9 ps). On the narrower revision
(narrow-2) the pairs were ``u_core.u_index.u_stash.g_key[7].key_q[3]`` at
286.6 ps against u_sum0 at 225.3 ps at SS, and
``u_core.u_index.u_stash.g_key[3].key_q[62]`` at 176.8 ps against u_sum0 at
145.1 ps at FF. In every case an SRAM set the early end.

Both sinks of the SS pair hang on tap 2, the column of table 1. We listed
every core_clk sink by tap, with its depth below the tap, on freeze-1 and on
a rebuild of clock-1 (71fbf94), both from their final SPEF at SS:

.. list-table::
   :header-rows: 1

   * - Tap 2 (table 1)
     - clock-1 (71fbf94)
     - freeze-1
   * - registers
     - 1,663, depth 3 to 4, 246.9 to 278.7 ps
     - 1,759, depth 4 to 5, 273.1 to 301.4 ps
   * - u_key1, u_chain1, u_link1
     - depth 3, 250.2 to 260.7 ps
     - depth 2 to 4, 222.5 to 261.5 ps
   * - earliest sink of the block
     - u_sum0, 224.9 ps (tap 3)
     - u_chain1, 222.5 ps (tap 2)

The tree builder treats an SRAM clock pin as one more sink and clusters it
where it lies, at the top of a channel between the tall macros, so it ends a
level or two below the tap. After the build its driver is made a BUFx16f and
its wire widened, which makes it faster still. The registers of the same
column sit as deep as their number requires. Table 1's column held 96 more
registers after the freeze, its tree gained a level, and the padding of early register branches then pushed its latest
register to 301.4 ps, while u_key1 and u_chain1 came out one level higher
than before. The SRAM branches were never padded, so nothing pulled them
back. The skew therefore depended on where the builder happened to hang two
SRAMs, not on the outline.

Fix
---

The tree keeps its trunk, taps and leaf trees. After the register branches
are padded, each SRAM branch that arrives more than 50 ps before the latest
register on global routes gets a BUFx4 in front of its own driver, which
drives that SRAM alone, for up to four rounds (``pad_macro_branches`` in
``flow/lib/clock.tcl``). It stops 50 ps short of the latest register,
because an SRAM's inputs need 50 ps of hold at FF and the early clock pays
for part of it. The base took nine such buffers and the narrower revision
one.

The first build with the padding alone (clock-2a below) met the skew but
left hold at FF at +3.0 ps, on ``u_core.u_index.lookup_upper[7]`` into
``u_log1.u_macro/wd_in[71]``, where the flow's own timing of the same path
read +18.9 ps. The difference is in the SRAM clock wire. Sign-off extracts
the 0.16 um wire of u_log1's clock net as a default-width wire (1,146 ohm
against 337 ohm in the flow's SPEF) and clocks the SRAM about 16 ps later.
The repair stages now give the SRAM clock pins 24 ps of hold uncertainty in
place of the constraints' 8 ps (``sram_hold_uncertainty``), so that hold
repair at the SRAM inputs works to sign-off's arrival. The constraints and
the hand-off views are unchanged.

With that guard the narrower revision lost setup on its SRAM address paths
(+35.5 ps at SS into ``u_key0.u_macro/addr_in[0]``), which the route stage
had repaired only to zero slack on global routes and which ended at +16 ps
in the flow after detailed routing. Routing now repairs setup to a 20 ps
margin (``setup_margin``). The same run also left one spacing fault inside
the wide clock wire of u_sum0 in the narrower layout, at a jog that the
router kept on a second pass. The route stage now strips the wire and the
wide rule from the nets that its report names and routes them once more.
That net is therefore a default-width wire in the narrower revision, as
sign-off prices it anyway.

Results
-------

check-clock figures are from the final SPEF. Setup and hold are sign-off's
(``signoff run --only timing,clocks``), worst over both modes at SS and FF.
clock-2a is the padding alone, clock-2b adds the hold guard, and clock-2
adds the setup margin and the rerouting, which is what was committed in
8b38c6d.

.. list-table:: Base
   :header-rows: 1

   * - Figure
     - freeze-1 / signoff-3
     - clock-2a
     - clock-2b
     - clock-2
   * - skew SS / FF (ps)
     - 78.9 / 46.9
     - 47.3 / 24.2
     - 46.8 / 24.7
     - 47.4 / 24.2
   * - insertion delay SS / FF (ps)
     - 301.4 / 185.2
     - 302.0 / 185.6
     - 301.8 / 186.2
     - 302.5 / 185.8
   * - port registers from the mean SS / FF (ps)
     - 14.0 / 9.4
     - 15.0 / 9.7
     - 14.8 / 9.5
     - 15.0 / 9.7
   * - setup SS, sign-off (ps)
     - +46.3
     - +76.3
     - +46.1
     - +43.2
   * - hold FF, sign-off (ps)
     - +8.0
     - +3.0
     - +8.1
     - +8.5
   * - cells after routing
     - 27,619
     - 27,769
     - 28,114
     - 28,175

.. list-table:: Narrower revision
   :header-rows: 1

   * - Figure
     - narrow-2 / signoff-narrow-2
     - clock-2a
     - clock-2b
     - clock-2
   * - skew SS / FF (ps)
     - 61.3 / 31.7
     - 51.3 / 29.9
     - 51.6 / 30.6
     - 52.7 / 29.7
   * - insertion delay SS / FF (ps)
     - 286.6 / 176.8
     - 286.3 / 175.5
     - 286.2 / 175.9
     - 288.7 / 176.4
   * - port registers from the mean SS / FF (ps)
     - 13.3 / 8.9
     - 13.2 / 8.6
     - 13.4 / 8.8
     - 13.4 / 8.8
   * - setup SS, sign-off (ps)
     - +48.9
     - +54.4
     - +35.5
     - +59.8
   * - hold FF, sign-off (ps)
     - +3.9
     - +2.7
     - +8.3
     - +7.5

In clock-2 the skew pair at SS is ``u_core.u_index.u_stash.g_key[14].key_q[7]``
(302.5 ps) against u_sum0 (255.1 ps) on the base, and
``u_core.u_index.u_stash.g_key[7].key_q[3]`` (288.7 ps) against u_chain1
(236.0 ps) on the narrower revision. At FF they are
``u_core.u_index.u_stash.tails[156]`` (185.8 ps) against u_sum0 (161.5 ps),
and ``u_core.u_results.g_held[2].entry_q[147]`` (176.4 ps) against u_chain1
(146.7 ps). Both revisions hold the 72 ps aim at SS with about 20 ps to
spare.

The base gave away 3.1 ps of setup and 1.1 ps of insertion delay, and its
port registers spread 1.0 ps more. Its worst setup path is now
``result_ready`` into ``u_core.u_results.held_count[1]``, an input path
through two hold buffers that the route stage put on the port, and its
slack moved by 30 ps between clock-2a and clock-2b with the hold repair
alone. Hold at FF rose by 0.5 ps on the base and by 3.6 ps on the narrower
revision. The hold guard costs about 350 hold buffers on the base.

Not checked here: these runs ran sign-off's timing and clock groups only.
The whole sign-off of the committed flow is in the release record.
