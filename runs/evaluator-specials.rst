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

7. Closing round
================

This round ran on the same RTL (commit 25e95e6) and the same base
partition (``final-46649bdb5945``). It changed the reduced partition's tree
stage and the top's ECO and trim stages, and laid out the reduced partition
and both tops again from the stages that changed.

7.1 Reduced partition, third layout
-----------------------------------

The miss of the second layout was a 35-load net 40 um from its ``INVx6``
driver, whose slew the tree stage's estimate put under the limit. The tree
stage's ``repair_design`` in ``eco/alp_part-reduced.patch`` now works to a
fifth under the limit (``-slew_margin 20``), commit d785954. In
``cts-9945b9038459`` it found 4 slew violations, resized 32 cells and placed
80 buffers on 36 nets, fanout splits included.

.. code-block:: none

   stage            folder                 seconds  result
   clock tree       cts-9945b9038459           319
   global route     route-483299f1e344         287
   detailed route   route-483299f1e344       3,534  0 violations
   final            final-6f434929b7ea         256  setup +12.2 ps, hold +13.0 ps

``make part-reduced-final-check`` passes (53.0% utilization, two chains of
3,202 flops, 66 clock gates, SLVT 19.8%). ``signoff run
signoff/alp_part-reduced.toml -j 2 --record`` at commit d785954 gives
SIGNOFF PASS with 29 checks, electrical among them:

.. code-block:: none

   figure                 final-53b2c0612445 (old RTL)   final-6f434929b7ea
   setup, slow corner     +11.1 ps                       +13.8 ps
   hold, fast corner      +5.9 ps                        +13.0 ps
   clock slew             -                              27.6 ps
   port skew              -                              39.9 ps
   power                  19.08 mW                       19.03 mW
   IR drop, worse rail    -                              0.28%
   die area               13,466.8 um2                   13,466.8 um2
   utilization            -                              53.0%

``make part-handoff-reduced`` wrote its hand-off folder and ``make
part-pins-reduced`` passes (783 pins compared with the base, 0 offending).
``make part-handoff`` wrote the base partition's folder from
``final-46649bdb5945``.

7.2 Top, base outline: what was changed
---------------------------------------

The previous section's reading of the four misses led to these changes of
the ECO and trim stages (commits f32b444 to 399c184):

- The search's new and changed nets had no parasitics at all: after the
  extraction was read, every repair logged EST-0027 and timed them with no
  wire. The search now makes placement estimates for every net and reads the
  extraction over them, so that unchanged nets keep their extracted wires
  and a changed net gets an estimate. A scratch session on the route stage's
  database read the same summary before and after this, and no EST-0027
  after it. Made ahead of the search's clock edits, the estimate stopped the
  next repair with EST-0104 (``eco-81ba4557bc4a``), so it now follows them.
- Clock pins are judged at 64 ps at the slow corner in the search and the
  trim (68 ps before), and the trim swaps the leaf driver of such a pin to a
  faster flavour.
- The search repairs hold to 15 ps (10 ps before).
- A crossing driver whose worst load reads over 150 ps becomes BUFx24 (200
  ps and BUFx16f before).
- Double spacing on every row crossing from the global route on was run
  (``route-bba77b76c45e``): the route stage's first detailed pass had used
  400 CPU minutes at 80%, against 109 for the whole pass of
  ``route-f51a15be86aa``, and the run was stopped. The crossings keep the
  default rule. The sign-off extraction had given 47.8 of net1641's 53.2 fF
  as coupling, 23.6 fF of it to each of the two crossings on the adjacent
  M7 tracks.

7.3 Top, base outline: results
------------------------------

``make top-final`` at commit 399c184 started from the route stage of
section 4 (``route-f51a15be86aa``):

.. code-block:: none

   stage                  folder               seconds  setup / hold (ps)  notes
   ECO search             eco-895e933d392c         239  +32.4 / +15.0      from -57.2 / -23.9; 508 crossing drivers to BUFx24,
                                                                           40 slew buffers, 374 hold buffers
   ECO apply, full route  eco-895e933d392c       3,233                     0 violations
   trim                   trim-288c5f340f7e        128  +12.8 / -9.0       from -10.7 / -21.8; 104 flavour swaps
   final                  final-cd2c84d00b8c       299  +12.8 / -9.0

The hold endpoint is the one of section 5. In the final database at the
fast corner its path is ``quad_data[12]``, ``input73`` (now BUFx24, RVT,
one of the upsized crossing drivers), 22.2 ps of crossing wire and
``port_repeater_71501`` (BUFx8, RVT), with the capture clock 72 ps later
than the clock pin that the input budget counts from; its setup slack is
373.6 ps. Both cells are already the slowest flavour, so the trim's
flavour passes can't add delay; the trim's leaf driver swap took it from
-12.5 to -9.0 ps. A delay cell ahead of the data pin needs new wires, which
no stage of the flow makes after the apply session's route.

``signoff run signoff/pessac_alp.toml -j 6 --record`` on
``final-cd2c84d00b8c`` (commit 399c184, pending list of commit 4ced29e):

.. code-block:: none

   SIGNOFF FAIL pessac_alp (not signed off): 26 passed; failed: slack;
     open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS   lock size placement structure grid crossings design equiv bench macros
          parasitics corners power rtl coverage routing lvs exceptions constrained
          sdc ir gatesim mutants drc levels goals                (26 checks)
   FAIL   slack    setup passes at every corner and mode, +18.7 ps worst (slow, func),
                   so the pending setup row failed as stale and is removed;
                   hold/func/FF and hold/shift/FF -8.1 ps on the endpoint above
   OPEN   clocks   slew/func/TT and slew/shift/TT 62.9 ps on u_alloc/g_entry[63].slot[3]
                   (at most 60), 1 of 6,214 pins
   OPEN   electrical  37 pins over 0.32 ns at SS, worst output1445/A 0.3464 ns;
                   2 at TT and 10 at FF

Power is 169.29 mW, IR drop 0.74% and DRC 0. Setup went from -12.9 to
+18.7 ps from the same route stage and the same search start figures; the
change in between is the search's estimate of the nets that it changes,
with the other items of section 7.2. Which item gave how much was not
separated. Hold, the clock pin and the slew pins are worse than in
section 5. A scratch session on the final database read the driver of
every one of the 37 slew pins: each is the far end of a row crossing whose
driver is a BUFx8 (SLVT) that the search left, because it read that
crossing's worst load at 150 ps or less on the route stage's wires. The
apply session's full route then took those loads past 320 ps, so the
search's reading of a crossing does not foretell its routed slew, and the
upsizing of 508 other crossings did not reach them. The clock pin was
over 64 ps at the slow corner after the trim, and its clock slew pass made
no swap for it; its leaf was not read further.

``make flat-timing FLAT_THREADS=2`` fails on a negative slack:

.. code-block:: none

   corner  mode   setup flat  setup top  hold flat  hold top  flat    budget margin
   slow    func   -1.8        18.7       8.6        8.6       missed  59.8
   slow    shift  808.8       808.8      8.6        8.6       met     59.8
   fast    func   146.1       158.9      -8.1       -8.1      missed  3.8
   fast    shift  980.0       980.0      -8.1       -8.1      missed  3.8

The flat setup miss is at the output ``wave_data[289]``, which the top on
the partition's views reads with more slack. ``make top-final-check``
passes (SLVT 23.9% of the top's 40,881 cells, 20.3% of the block), ``make
top-crossings`` passes (1,038 and 338 crossings straight over the rows on
M7), and ``make netlist-sims`` passes on both levels (the top's nine chains
of 57,428 flops shift in the routed netlist; both self-tests report their
planted faults). ``make top-handoff`` wrote the base top's hand-off folder
from this layout.

7.4 Reduced top
---------------

``make top-reduced-final`` on the views of ``final-6f434929b7ea`` ran with
the ECO stage of this round (a first attempt, with the crossings at double
spacing, was stopped with the base top's, and a second stopped at its
search with EST-0104 as in section 7.2). Its route stage
``route-2fb789d13c0a`` read +12.3 ps setup and +9.3 ps hold after the global
route's repair and routed with 0 violations. Its ECO search
(``eco-3a1b0b543d9d``) went from -37.6 / -1.1 ps to +41.3 / +14.0 ps and
upsized 453 crossing drivers. The apply session's full route converged
more slowly than the base top's: 28,986 violations after its first pass,
430 after its seventeenth. It was still routing when this record was
written, so the reduced top has no final layout and no sign-off in this
round.

7.5 What is left
----------------

- Base top: hold -8.1 ps on one endpoint, clock slew 62.9 ps on one pin at
  the typical corner, and 37 slew pins at the far ends of crossings that
  the search left at BUFx8. The next changes that these readings support:
  upsize every crossing driver, whatever the search reads, since the
  apply's route can double a crossing's slew; add a delay cell stage with
  an incremental route after the trim, for hold paths whose cells are all
  at the slowest flavour; read the slow clock pin's leaf. None of these was
  run.
- Reduced top: its layout, sign-off, ``make top-pins-reduced``, ``make
  flat-timing-reduced``, ``make netlist-sims-reduced`` and its hand-off.
- Release: not run; the pending list is not empty.

8. Fix stage
============

This round ran on the same RTL (commit 25e95e6), the same base partition
(``final-46649bdb5945``) and the same route, ECO and trim stages of the base
top (``route-f51a15be86aa``, ``eco-895e933d392c``, ``trim-288c5f340f7e``).
It adds a stage after the trim and lays out the base top again from it.

8.1 What the last layout's misses were
--------------------------------------

Scratch sessions (not committed) read the final database of
``final-cd2c84d00b8c`` with the sign-off extraction of its slow corner:

- The clock pin ``u_alloc/g_entry[63].slot[3]`` (68.9 ps at the slow
  corner) hangs on a leaf buffer (BUFx12, SLVT, so the trim had no faster
  flavour for it) that drives two registers, 16 um to each side. A sibling
  leaf buffer on the same parent net stands 2.2 um from the register.
- Of the 1,376 row crossings, 866 have BUFx8 drivers; 41 of them read
  over 250 ps at the far end (up to 346.4 ps), and 239 over 150 ps. None
  of the 508 crossings with BUFx24 drivers read over 310.1 ps.
- The scan enable net ``net10368`` (68 loads on ``load_slew10369``, a
  BUFx24, SLVT) reads 322.7 ps at its loads at the fast corner, at
  sign-off and on the flow's extraction; these are the fast corner's slew
  pins besides the crossings.
- The hold endpoint (``quad_data[12]``) has both data cells at the slowest
  flavour and 373.6 ps of setup slack, so it needs a new cell.

8.2 The fix stage
-----------------

``flow/pessac_alp/eco_fix.tcl`` searches on the trimmed database with its
extraction, as the ECO search does, and writes an edited netlist and
placement; ``eco_fix_ndr.tcl`` gives the listed crossings double width and
spacing on the routed database; ``eco_fix_apply.tcl`` carries the edits over
and routes. In order, the search:

- moves a register clock pin over 64 ps (slow corner) to the nearest
  sibling leaf, where that leaf's driver is nearer than its own;
- gives a crossing over 150 ps a BUFx24 driver, and one over 250 ps the
  fastest flavour and the double width and spacing rule (the first layout
  of the stage used 250 ps for both, below);
- runs ``repair_design`` and then splits a net of eight or more loads that
  still reads over 300 ps at any corner, the farther half of its loads on
  a new BUFx12 at their centre, since ``repair_design`` repaired nothing
  there;
- repairs hold to the flow's 10 ps margin with new cells, and puts a
  buffer of the slowest flavour ahead of any data pin still under 0 ps.

The apply session first routed only the changed nets (96 of them). It
stopped with DRT-1231 at 60% and then 80% of its first pass
(``fix-1ceb3e15b76b``), each time on a scan pin of a register that no edit
had touched (``u_alloc/g_entry[25].attrs[2]/SI``,
``u_packer/g_entry[1].data[43]/SE``), even after the nets of the first
pin's cell had lost their wires. The error that reaches Tcl carries only
its number, so the retry reads the pin from the session's log. The base top's
fix stage now routes every net again from its guides (``ECO_ROUTE=full``),
as the ECO stage does.

8.3 First layout: crossings over 250 ps
---------------------------------------

.. code-block:: none

   stage               folder               seconds  result
   fix search          fix-84053e3f025a         156  setup +12.8 -> +16.0 ps, hold -9.0 -> +10.4 ps,
                                                     1 clock pin moved, 41 crossing drivers upsized,
                                                     25 made SLVT, net10368 split, 5 hold buffers
   fix rule            fix-84053e3f025a          14  41 crossings at double width and spacing
   fix apply, full     fix-84053e3f025a       2,639  0 violations
   final               final-5ba90756da6e       340  setup +14.9 ps, hold +3.6 ps

``signoff run signoff/pessac_alp.toml --only slack,clocks,electrical -j 3``
on ``final-5ba90756da6e``: slack and clocks pass at every corner (setup
+14.9 ps, hold +7.6 ps, so the hold and clock slew rows of the pending
list were removed); electrical fails on 3 pins at the slow corner, worst
0.3336 ns at ``output1135/A`` and 0.3327 ns at ``output569/A``, far ends of
crossings with BUFx8 drivers (LVT) that had read 243 ps on the trimmed
database, under the stage's 250 ps. The full route moved them, where no
crossing with a BUFx24 driver went over 310 ps in either layout, so the
upsizing limit came down to 150 ps (commit 3165b63).

``signoff run signoff/pessac_alp.toml -j 6 --record`` on
``final-5ba90756da6e``, laid out by the flow of commit 9e7b2f1 (the next
layout's fix stage was running beside it):

.. code-block:: none

   SIGNOFF OPEN pessac_alp (not signed off): 28 passed; open: electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   OPEN   electrical  slew/func/SS and slew/shift/SS: 3 pins over 0.32 ns, worst
                      output1135/A 0.3336 ns, output569/A 0.3327 ns (pending row)
   figures: setup +14.9 ps (slow), hold +7.6 ps (fast), clock slew 45.5 ps,
            port skew 40.8 ps, power 169.31 mW, IR drop 0.74%, DRC 0,
            40,887 cells placed

Slack, clocks, DRC, LVS and the rest pass; the 37 slew pins, the clock pin
and the hold endpoint of section 7 are mended, and the three crossings
above are the only miss.

8.4 Second layout: crossings over 150 ps, and a retrim
------------------------------------------------------

.. code-block:: none

   stage               folder               seconds  result
   fix search          fix-d72a036a84f5         171  setup +12.8 -> +16.0 ps, hold -9.0 -> +10.4 ps,
                                                     1 clock pin moved, 239 crossing drivers upsized,
                                                     25 made SLVT, net10368 split, 5 hold buffers
   fix rule            fix-d72a036a84f5          15  41 crossings at double width and spacing
   fix apply, full     fix-d72a036a84f5       2,926  264 masters changed, 230 cells placed or moved,
                                                     492 nets with new guides; 0 violations
   final               final-cde985befa5f        340  setup -2.4 ps (wave_data[268]), hold +2.7 ps

``signoff run --only slack,clocks,electrical -j 3`` on
``final-cde985befa5f``: slack, clocks and electrical pass at every corner
(setup +3.0 ps, hold +3.6 ps, no slew pin over 0.32 ns), so the electrical
row of the pending list was removed. The flow's final report read
-2.4 ps at ``wave_data[268]``: ``u_part2/slice_data[12]``, its crossing's
driver ``port_repeater_5542048`` (made a BUFx24, LVT, by this stage) and
the port buffer ``output671`` (BUFx2, LVT, 183.9 ps behind the crossing).
A retrim stage (``eco_fix_trim.tcl``, ``eco_fix_swap.tcl``, commit
dd5194d) makes flavour swaps on the fix stage's extracted wires, setup to
15 ps and hold to the flow's 10 ps, which keep every wire:

.. code-block:: none

   stage               folder               seconds  result
   retrim search       retrim-62fef7415c3b      108  setup -2.4 -> +18.7 ps, hold +2.7 -> +10.0 ps;
                                                     5 cells faster (both cells of wave_data[268]'s
                                                     crossing among them), 4 slower
   retrim swaps        retrim-62fef7415c3b       14  9 swaps on the routed database
   final               final-c666c2be4d34       351  setup +18.7 ps, hold +10.0 ps

``signoff run signoff/pessac_alp.toml -j 6 --record`` on
``final-c666c2be4d34`` at commit 630b053 (pending list without the hold,
clock slew and electrical rows):

.. code-block:: none

   SIGNOFF PASS pessac_alp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup +21.2 ps (slow), hold +11.9 ps (fast), clock slew 45.6 ps,
            port skew 42.0 ps, power 169.41 mW, IR drop 0.74%, DRC 0,
            40,887 cells placed, cell area 6,980.3 um2

The top is signed off on the RTL of commit 25e95e6.

8.5 Checks on the second layout
-------------------------------

``make flat-timing FLAT_THREADS=2`` on ``final-c666c2be4d34`` passes:

.. code-block:: none

   corner  mode   setup flat  setup top  hold flat  hold top  flat  budget margin
   slow    func   5.1         21.2       14.4       14.4      met   58.1
   slow    shift  808.9       808.9      14.4       14.4      met   58.1
   fast    func   151.6       162.8      8.4        11.9      met   3.5
   fast    shift  980.4       980.4      8.4        11.9      met   3.5

The worst flat setup is the output ``wave_data[268]``, the endpoint that
the retrim mended on the views; the worst flat hold is inside
``u_part1``'s evaluator. ``make top-final-check`` passes (SLVT 24.0% of the
top's 40,887 cells, 20.3% of the block); ``make netlist-sims`` passes on
both levels (the top's nine chains of 57,435 flops shift in the routed
netlist, and both self-tests report their planted faults). ``make
top-handoff`` wrote the base top's hand-off folder from this layout.

8.6 Reduced top
---------------

The reduced top's ECO stage ran from the same route stage
(``route-2fb789d13c0a``) with the route of only the changed nets
(``eco_fix_apply.tcl``, ``eco-8507cec67e4a``), since its full route
(``eco-3a1b0b543d9d``, section 7.4) had stayed near 300 violations, nearly
all M6 shorts at the partitions' edges (``u_part1`` and ``u_part2`` against
``VDD``, ``VSS`` and the partition's obstruction), from its 20th to its
28th pass. The search upsized 453 crossing drivers, and the apply session
carried over 494 new cells, 493 new masters and 2,854 placed or moved
cells, 5,301 nets with new guides. Its incremental global route of 4,119
nets took about 25 minutes. The detailed route then stopped with DRT-1231
after its second pass (4,003 violations) on
``u_packer/g_entry[0].data[48]/SI``, and again after the retry's second
pass (7,971) on ``u_tracker/g_record[7].mask[63]/SE``, neither cell
touched by the edits. It was stopped in its third attempt to free the cores
for the base top, so the reduced top has no final layout on this RTL.
What these runs suggest, not tried: give the crossings BUFx24 drivers at
placement (``ports.tcl``), so that the ECO search has few footprint
changes and its full route stays near the route stage's.

8.7 What is left
----------------

- Reduced top: its ECO stage's route (section 8.6), then its layout,
  sign-off, ``make top-pins-reduced``, ``make flat-timing-reduced``, ``make
  netlist-sims-reduced`` and its hand-off.
- The wave issue latency after a ``wave_ready`` stall (pending list).
- Release: not run; the pending list is not empty.
- The base top's ECO and fix stages each route every net again; a route of
  only the changed nets stopped on DRT-1231 in every run that tried it, and
  the retry on the named pin did not get past it in two attempts.

9. Reduced top
==============

This round ran on the same RTL (commit 25e95e6), the reduced partition's
views of ``final-6f434929b7ea`` and the reduced top's route stage
``route-2fb789d13c0a`` (0 violations). It changes the reduced top's ECO and
fix stages only, through a second patch of the reduced outline's hooks.

9.1 Why the ECO stage did not route
-----------------------------------

Scratch sessions (not committed) read the route stage's database and the
search database of ``eco-3a1b0b543d9d``:

- The north strip of the reduced outline holds five rows of cells above the
  partitions (458.73 to 460.08 um). Under the 338 north pins (x 120.6 to
  206.9 um) the route stage had filled them to about 77% with 336 port
  buffers (BUFx8) and 297 hold buffers (HB4xp67), one or more between each
  pin and its port buffer.
- The search upsized 139 of those port buffers to BUFx24, and its
  legalization, with every other cell locked, moved 206 of the strip's cells
  by 10 um or more (4,322 um in all). The horizontal span of the wires from
  each north pin through its hold and port buffers grew from 187 um to
  4,200 um in all.
- The apply session's incremental global route then ended with 1,862
  overflows, 1,812 of them on M6, and the detailed router's last 300
  violations were the resulting M6 segments over the partitions' obstruction
  (``u_part1`` and ``u_part2`` at y 300 to 450 um). A full global route of
  the same edits, run to test the guides alone, ended with 4,880 overflows,
  2,502 of them in the gcells just below the strip.

9.2 The change
--------------

``eco/pessac_alp-reduced-eco.patch`` (commit 3b72e17):

- The ECO search moves each hold buffer between a north pin and its port
  buffer to the far end of the pin's crossing, ahead of the repeater at the
  spine's edge, where the spine has room. The path keeps the same cells.
- In the legalization of the ECO and fix searches, the north strip's cells
  are not locked, so that a widened cell pushes its neighbours aside rather
  than moving away from its pin.
- The apply session carries connection changes on don't-touch nets (the
  crossings), and both apply sessions route every net again
  (``ECO_ROUTE=full``), as the base top's do.

On ``route-2fb789d13c0a`` the scratch search with this change moved 297
hold buffers, upsized 331 crossing drivers (453 before, since the crossings
now end at a hold buffer's smaller input), moved the strip's cells by
16.7 um in all, and the incremental global route of its edits ended with
no overflow.

9.3 Layout
----------

.. code-block:: none

   stage               folder               seconds  result
   ECO search          eco-c718840a5e83         206  setup -37.6 -> +41.3 ps, hold -1.1 -> +14.0 ps,
                                                     297 hold buffers moved, 331 crossing drivers upsized
   ECO apply, full     eco-c718840a5e83       3,728  1,002 cells added, 307 removed, 2,954 placed or moved,
                                                     5,682 nets with new guides, overflow 0;
                                                     0 violations after 23 passes
   trim                trim-e43223630c68        141  setup -6.6 -> +27.2 ps, hold +6.9 -> +10.4 ps,
                                                     26 flavour swaps
   fix search          fix-ff1d48317696         176  293 crossing drivers upsized, 35 made SLVT,
                                                     strip cells moved 313 um in all, none by 5 um
   fix rule            fix-ff1d48317696          15  36 crossings at double width and spacing
   fix apply, full     fix-ff1d48317696       6,155  328 masters changed, 555 cells placed or moved,
                                                     1,115 nets with new guides, overflow 0;
                                                     0 violations after 36 passes
   retrim              retrim-9be75ed67175      111  setup +21.8 ps, hold +5.6 -> +11.6 ps, 7 swaps
   final               final-18e9a5f6c40a       330  setup +21.8 ps, hold +11.6 ps

The fix search left one clock pin over its 64 ps limit at the slow corner,
``u_gather/u_gate/u_icg`` (75.8 ps), which has no sibling leaf nearer than
its own. Clock slew at sign-off passes (33.8 ps at the typical corner).

9.4 Sign-off and checks
-----------------------

``signoff run signoff/pessac_alp-reduced.toml -j 6 --record`` on
``final-18e9a5f6c40a`` at commit d45dfaa:

.. code-block:: none

   SIGNOFF FAIL pessac_alp-reduced (not signed off): 28 passed; failed: electrical; open: frozen;
     not applicable: antenna, rebuilt, faults, record
   FAIL   electrical  slew, both modes, every corner: 1 pin over 0.32 ns, u_part7/scan_en
                      (0.3415 ns slow, 0.336 ns typical, 0.3339 ns fast)
   OPEN   frozen      logic: 5751 changes, scan_out[0] to [4] and the flops' scan inputs
   figures: setup +21.8 ps (slow), hold +11.8 ps (fast), clock slew 33.8 ps (typical),
            port skew 23.0 ps, power 169.58 mW, IR drop 0.90% (VDD) and 0.93% (VSS),
            DRC 0 (258 rules), die area 150,820 um2, cell area 6,914.1 um2

Slack, clocks, routing, DRC, LVS, IR drop, power, the goals (the reduced
die area among them), equivalence with the base's synthesized netlist,
gate-level simulation, coverage and mutants pass.

- Electrical: the scan enable pin of ``u_part7`` is the only pin over the
  limit. Its net has a single load, so the fix stage, which splits nets of
  eight or more loads, left it. A driver nearer the pin is the next step
  (not run).
- Frozen logic: the reduced top's scan chains are stitched again by clock
  leaf after its own clock tree, while the reduced partition keeps the base
  layout's order. A scratch comparison of the two netlists, each input
  traced back through buffers, found 5,743 flop scan inputs and 6 partition
  scan inputs with a different source; every other difference was a swap of
  like pins or a clock tree load cell. Stitching the reduced top in the base
  top's order needs its clock tree stage and every stage after it again
  (not run).
- ``VDD`` and ``VSS`` left the frozen table's exceptions, since no change
  matched them and the check fails such a name. The first full run, with
  them in, was stopped once ``--only frozen`` had shown this.

Both misses are on the pending list. Other checks on ``final-18e9a5f6c40a``:

.. code-block:: none

   make top-reduced-final-check   pass: SLVT 23.9% of 40,751 top cells, 20.3% of the block
   make top-pins-reduced          pass: 1,488 pins compared, 338 on the north edge (moved by
                                  -27.810 um), 0 offending
   make netlist-sims-reduced      pass: scan shift of both levels, four-state simulation,
                                  both self-tests report their planted faults
   make top-handoff-reduced       wrote build/handoff/reduced/
   make flat-timing-reduced       fail (budget):

   corner  mode   setup flat  setup top  hold flat  hold top  flat  budget margin
   slow    func   6.5         21.8       14.4       14.4      met   38.8
   slow    shift  802.0       802.0      14.4       14.4      met   38.8
   fast    func   172.2       187.2      10.7       11.8      met   -7.4
   fast    shift  975.3       975.3      10.7       11.8      met   -7.4

Flat setup and hold are met; the partition's minimum input budget for
``wr_data`` (49.0 ps) is missed at the fast corner, with an arrival of
41.6 ps at ``u_part1/wr_data[16]``. The first flat run stopped on a
partly written copy of the reduced partition's SPEF: ``make
part-reduced-final`` copies the partition's final files each time it is
made, and the hand-off target made it beside the flat run. The second run
gave the table above.

9.5 What is left
----------------

- Reduced top: the scan enable slew of ``u_part7``, the frozen logic item
  (scan order) and the ``wr_data`` input budget in flat timing (pending
  list). So the reduced outline is not signed off.
- The wave issue latency after a ``wave_ready`` stall (pending list).
- Release: not run; the pending list is not empty.
