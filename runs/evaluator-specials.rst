=====================================================
Run record: evaluator specials, every level laid again
=====================================================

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
