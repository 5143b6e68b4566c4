======================================================
Run record: evaluator specials, every level laid again
======================================================

Commit 25e95e6 changes the evaluator's adder, multiplier and reciprocal, so
that an operand with an exponent field of 255 gives the IEEE 754 result
(interface specification, section 7). It is the only RTL change since the
partition's layout ``final-08acdc7c3e7a``, and it changes the partition's
netlist, so both outlines of the partition and both tops are laid out again
from synthesis by the present flow. The build folder was empty at the start
of this round, so every stage ran.

1. The change and its test
==========================

The adder ordered its operands by the raw exponent field with no test for
255, so an infinity entered as 1.0 x 2^128. The bench's new phase (first
phase of the random run) sends the two cases of section 7's rule through
the ports. On the adder, multiplier and reciprocal of commit 2fc7698 it
fails:

.. code-block:: none

   BENCH ERROR cycle 143 [infinities and NaNs from finite planes]: barycentric beat 0 slice 0 of
     wave 0 is 3f8000007f0000003f8000003f800000, expected 3f8000007fc000003f8000007fc00000
   BENCH ERROR cycle 280 [infinities and NaNs from finite planes]: barycentric beat 0 slice 0 of
     wave 1 is 3f8000007f8000003f80000073800000, expected 3f8000007f8000003f8000007f800000
   phase infinities and NaNs from finite planes: FAIL at cycle 306 (4 errors)

and 10 of the 12 runs fail, the others on the regenerated evaluation
vectors. On commit 25e95e6 all 12 runs pass. ``signoff run --only
lock,design,bench,coverage,mutants`` on the new RTL:

.. code-block:: none

   level       bench     lines    branches  mutants  control mutants
   alp_part    15 of 15  100%     97.1%     30 of 30  19 of 20
   pessac_alp  16 of 16  99.8%    97.8%     29 of 30  20 of 20

The survivors are the two of the earlier rounds: the reset term of the
reciprocal's pipeline enable and bit 20 of the ``CLOSE_TIMEOUT`` counter.
A CI rehearsal on a clean clone of commit 8da82fa passed all 14 steps in
about 16 minutes.

2. Partition, base outline
==========================

``make part-final`` at commit 8da82fa (flow unchanged since c854af9):

.. code-block:: none

   stage                          folder                 seconds  result
   synthesis                      synth-1cc50427612f         119  5,774 um2 of cells
   floorplan                      floorplan-eb0f32e4deb8     132
   placement                      place-9c9907599d28         453  worst slack +86.6 ps
   clock tree                     cts-5f1294b5d7da           359  3 gate delay buffers, 3,241 hold buffers
   global route                   route-3a843bc92d2d         365  +8.1 ps after repair, overflow 0
   detailed route                 route-3a843bc92d2d       3,090  0 violations
   final                          final-46649bdb5945         200  worst slack +15.1 ps

The slice queue's output gate, behind ``slice_ready``, bound again at the
tree stage as in the second round (-82.9 ps before its gate delay buffers,
-1.9 ps after three, then met by the repair). ``make part-final-check``
passes: 49.4% utilization, two chains of 3,202 flops, 66 clock gates, SLVT
share 19.8%.

The sign-off run (``signoff run signoff/alp_part.toml -j 3 --record``)
gives SIGNOFF PASS, 28 checks:

.. code-block:: none

   figure                   final-08acdc7c3e7a   final-46649bdb5945
   setup, slow corner       +21.0 ps             +13.8 ps
   hold, fast corner        +7.5 ps              +8.4 ps
   port skew                -                    50.5 ps
   clock slew               -                    32.7 ps
   power                    18.98 mW             18.92 mW
   IR drop, worst rail      0.29%                0.46%
   cell area                5,449.1 um2          5,431.3 um2
   synthesized cells        31,242               30,761
   utilization              49.5%                49.4%

The partition's views for the top were written from this layout
(``make part-views``); the slow view's mean register arrival is 274.9 ps
(269.3 ps before).

3. Partition, reduced outline
=============================

``make part-reduced-final`` on the new netlist (``place-c06c8f8a47b3``,
``cts-67fcb1f9d611``, ``route-d449fdcdc04e``, ``final-da02ec1b8ecf``)
routed with 0 violations and a final worst slack of +13.7 ps. Its sign-off
run (``signoff run signoff/alp_part-reduced.toml -j 2``) was stopped once
electrical had failed, with the frozen comparison, slack, LVS, equivalence,
routing and IR drop passed:

.. code-block:: none

   FAIL  electrical   7 of 13 items passed, 1748 s
         fail slew/func/SS: 69 pins over; worst u_slice/u_queue/_09302_/B 0.3946 ns (at most 0.32)
         fail slew/func/FF: 77 pins over; worst u_slice/u_queue/_09302_/B 0.432 ns (at most 0.32)

A scratch OpenROAD session on both final databases read the net behind
those pins. In the reduced layout it is one net of 126 loads, spread over
30 um of the slice queue, on a single ``CKINVDCx20`` from synthesis. In the
base layout the placement's repair had split the same loads behind a
``BUFx5`` (69 loads on the net of ``_09302_/B``), so the base passes. The
estimates of placement and global route saw no slew miss in the reduced
outline, so neither repair split it there.

The reduced outline's tree stage now sets a fanout limit of 64 and runs
``repair_design`` before the hold repair (hunk in
``eco/alp_part-reduced.patch``; the base's hooks are unchanged). In the new
tree stage ``cts-d16877dd4c0b`` it found 32 fanout violations and placed
72 buffers on 33 nets. The limit lives in the flow's SDC only; sign-off
reads the project's constraints.

4. Top, base outline
====================

``make top-route`` and ``make top-final`` at commit 8c5aabf on the new
partition's views (flow of commit 5fe0210 for every top stage):

.. code-block:: none

   stage                 folder               seconds  setup / hold (ps)  notes
   synthesis             synth-f67182346741        85
   placement             place-bb10371525bf       231
   clock tree            cts-27227cea8da4         593  -22.0 / +9.9
   global route          route-f51a15be86aa       782  +2.1 / -3.7        overflow 0, after repair
   detailed route        route-f51a15be86aa     2,684                     0 violations
   ECO search            eco-be833a16367f         206  +36.0 / +10.0      from -57.2 / -23.9
   ECO apply, full route eco-be833a16367f       3,411
   trim                  trim-f6279a0feb20        166  -9.2 / -2.1        23 slew pins
   final                 final-29a6c88c4f1e       352

The ECO search removed delay buffers from six column branches on the
extracted parasitics (gates1 three, deep2 two, regs0, regs1, regs2 and
gates2 one each; regs1 stood 35.9 ps late, gates1 53.5 ps), upsized 360
crossing drivers and left no port register more than 45 ps ahead of the
mean. As in the eighth round, the apply session's full route took back
what the search had won on the crossings: the search read +36.0 ps and the
trim stage -9.2 ps, on the path from ``wave_ready`` to
``u_part0/slice_ready``:

.. code-block:: none

   645.0 1319.5 v input external delay
    20.5 1345.0 v input415/Y (BUFx12f_ASAP7_75t_SL)
   104.3 1449.3 v port_repeater_13742868/Y (BUFx12f_ASAP7_75t_SL)
    23.3 1472.7 v load_slew7165/Y (BUFx16f_ASAP7_75t_SL)
   114.2 1586.8 v rebuffer11642/Y (BUFx10_ASAP7_75t_SL)
    14.8 1601.6 v u_part0/slice_ready (alp_part)
    -9.2   slack (VIOLATED)

Every cell of the path is already SLVT, so the trim's flavour swaps could
not reach it. ``make top-final-check`` passes (SLVT 24.2% of the top's
cells, 20.3% of the block).

5. Top sign-off, flat timing and netlist simulations
====================================================

``signoff run signoff/pessac_alp.toml -j 6 --record`` on
``final-29a6c88c4f1e`` (commit 8c5aabf) took 3,906 s, most of it DRC:

.. code-block:: none

   SIGNOFF FAIL pessac_alp (not signed off): 26 passed; failed: slack, clocks;
     open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS   lock size placement design structure grid equiv macros crossings parasitics
          corners coverage rtl bench power exceptions constrained sdc lvs routing gatesim
          ir mutants drc levels goals                          (26 checks)
   FAIL   slack    setup/func/SS -12.9 ps, wave_ready to u_part0/slice_ready, 1 endpoint
                   hold/func/FF and hold/shift/FF -2.4 ps, quad_data[12] to
                   u_packer/g_entry[0].data[12], 1 endpoint
   FAIL   clocks   slew/func/TT and slew/shift/TT 60.96 ps (at most 60),
                   u_alloc/g_entry[63].slot[3] clock pin, 1 of 6,214 pins
   OPEN   electrical  23 pins over 0.32 ns at SS, worst port_repeater_1481642/A 0.3351 ns;
                   2 at TT and 1 at FF

Power is 168.98 mW with each partition at its own run's 18.92 mW. DRC ran
on 324 of the die's 1,617 windows, as the command draws them.

Against the eighth round's layout ``final-b9c3fd89cf03`` (``--only``
runs), the hold misses on ``setup_data`` are gone (-18.5 ps on 20
endpoints then, the slow corner's hold now meets), and the slew pins fell
from 33 (0.4112 ns) to 23 (0.3351 ns); setup went from +18.6 to -12.9 ps
and one clock pin went over the typical corner's slew limit.

``make flat-timing FLAT_THREADS=2`` fails, as it must on a negative slack:

.. code-block:: none

   corner  mode   setup flat  setup top  hold flat  hold top  flat    budget margin
   slow    func   -25.3       -12.9      3.3        3.3       missed  59.0
   slow    shift  810.8       810.8      3.3        3.3       met     59.0
   fast    func   125.1       135.7      -2.4       -2.4      missed  3.4
   fast    shift  981.5       981.5      -2.4       -2.4      missed  3.4

``make netlist-sims`` passes on both levels: the partition's two chains of
3,202 flops and the top's nine chains (57,435 flops) shift in the routed
netlists, no control output is unknown after reset, and both self-tests
report their planted faults. ``make top-crossings`` passes (1,038 and 338
crossing nets straight over the rows on M7).

6. What is left
===============

- The top's three failing items and its electrical pins, each in the
  pending list. The setup path and the slew pins are both row crossings
  that the ECO's full route lengthens after the search has judged them on
  the route stage's wires; the search's margins do not cover that change.
  The hold endpoint and the clock pin are within 2.4 ps and 1 ps of their
  limits. The final report's hold path was read: the capture clock passes a
  split leaf buffer (``clkbuf_3_2__f_u_packer/g_entry[0].entry_clk_split1``,
  61.3 ps at the fast corner) and the data path is two buffers from
  ``quad_data[12]`` (``input73``, ``port_repeater_71501``, a BUFx8 RVT).
  The slow corner meets hold there, and the trim stage's hold pass takes
  only paths under its margin at both corners, so it left this one. The
  clock pin's slew was not read; the ECO stage judges clock pins at the
  slow corner against 68 ps, and the pin that reads 60.96 ps at the
  typical corner was not over that. Neither reading was tried as a change
  in this round.
- The reduced partition's second layout (``final-bcb739fa471d``, tree
  stage with the fanout limit) passes ``make part-reduced-final-check``
  (53.1% utilization, two chains of 3,202 flops, SLVT 19.8%). Its sign-off
  run (``-j 3 --record``) had passed lock, grid, placement, size,
  structure, design, equivalence, frozen, crossings, LVS, parasitics,
  slack, corners and macros when this record was written, and electrical
  failed again, with fewer and smaller misses:

  .. code-block:: none

     FAIL  electrical   9 of 13 items passed, 344 s
           fail slew/func/SS: 27 pins over; worst u_slice/_632_/A1 0.327 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst u_slice/_632_/A1 0.3271 ns (at most 0.32)

  A scratch session read that net: 35 loads at y 43 to 60 um on one
  ``INVx6`` (LVT) at y 10.5 um, so the wire, not the fanout, makes the
  slew, and the fanout limit does not reach it. The run went on with its
  remaining checks at the stop, and the reduced top on these views was in
  its run; neither gave a verdict or figures.
- Hand-off folders and the release wait for signed-off tops.
