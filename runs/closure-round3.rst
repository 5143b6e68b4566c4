====================================
Run record: top closure, third round
====================================

This round routes the top on the signed-off partition in detail, runs its
ECO stage for the first time on a full build, finishes and signs it off,
and starts the reduced outline's runs. The top's stages are those of the
second round's record, section 8 (``synth-0395e1095cda`` to
``route-03fdb94fb0aa``, flow of commit b395fbc); its clock tree and routing
stages run at 8 threads.

1. Detailed route
=================

The detailed route of ``route-03fdb94fb0aa`` took 5,542 s for the route,
fill and database stages (84.9 minutes of routing). The router's passes:

.. code-block:: none

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 22701.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 5394.
   [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 4421.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 288.
   [INFO DRT-0195] Start 4th optimization iteration.   Number of violations = 8.
   ...                                                 Number of violations = 4.
   [INFO DRT-0195] Start 7th stubborn tiles iteration. Number of violations = 0.
   Total wire length = 1302311 um.
   Total number of vias = 590562.

The route ends with no violation. The six M2 spacing violations at the
monitor keep-out of the first round's route are gone: the second placement
blockage, 0.3 um wider than the keep-out's routing obstruction, is in this
layout (class 9 of the closure).

2. ECO stage
============

2.1 First version: incremental reroute, stopped
-----------------------------------------------

The ECO stage as written in the second round (``eco-76a25a227553``, commit
b4410d5 with the later row closures) extracted the routed top and read:

.. code-block:: none

   ECO start: setup -52.4 ps, 3 endpoints, TNS -74.0 ps
   ECO start: hold -11.6 ps, 13 endpoints
   ECO start: 236 slew, 0 capacitance violations
   ECO start: 10 register clock pins over 68 ps of slew
   [INFO FLW-0960] 0 nets cross a partition row below M7

Its repair (two clock drivers one size up, 74 slew buffers, 115 hold
buffers, 19 flavour swaps) reached setup +15.2 ps and hold +10.0 ps on
placement estimates for the changed nets, and removed the wires of 444
nets. The detailed router's first pass then counted violations by the
million:

.. code-block:: none

   Completing 20% with 486259 violations.
   Completing 50% with 2290352 violations.
   Completing 90% with 3399188 violations.

The stage was stopped after 23 minutes of routing. Two probes on its
databases, each in an openroad session of its own at 8 threads:

.. table:: Detailed route probes

   =================================  =========================================  ===========================
   Database                           Nets with guides to route                  First pass
   =================================  =========================================  ===========================
   ``5_4_eco_grt.odb`` (ECO)          the 444 changed nets; guides of the other  486,277 violations at 20%
                                      39,407 nets removed                        (stopped)
   ``5_route.odb`` (routed, as is)    one two-pin net, its wire removed;         0 at 30% (stopped)
                                      guides of the other 39,661 nets removed
   =================================  =========================================  ===========================

So the router does keep the untouched wires, and the violations come from
what the ECO changed in the database, not from the routed wires as read
back. The ECO database differs from the routed one in its 231 new, resized
or moved cells and in its filler cells, which the stage removes before the
incremental route and places again only after it. A third probe with the
fillers placed before the router was stopped unfinished to give the
machine to the sign-off run, so the cause is not found.

2.2 Flavour swaps
-----------------

The stage now keeps every wire and repairs only by threshold-voltage
flavour swaps, which keep each cell's footprint and pin shapes
(commit 62d121d, ``eco-9b49a3b99758``): the drivers of the slowest clock
leaves one flavour faster, then cells on setup paths under 15 ps one
flavour faster, drivers of loads over 300 ps of slew one flavour faster,
and cells on hold paths under 10 ps one flavour slower where their setup
slack stays above 40 ps, then setup again to 5 ps.

.. code-block:: none

   [INFO FLW-0961] 2 clock drivers of slow leaves one flavour faster
   [INFO FLW-0970] Setup pass 1: 8 paths under 15 ps, 28 cells faster, worst -22.0 ps
   [INFO FLW-0970] Setup pass 8: 1 paths under 15 ps, 6 cells faster, worst -2.8 ps
   [INFO FLW-0972] Slew pass 1: 239 drivers of loads over 300 ps, 230 cells faster
   [INFO FLW-0972] Slew pass 3: 179 drivers of loads over 300 ps, 0 cells faster
   [INFO FLW-0971] Hold pass 1: 105 paths under 10 ps, 51 cells slower, worst 2.7 ps
   [INFO FLW-0970] Setup pass 4: 1 paths under 5 ps, 4 cells faster, worst 7.6 ps
   [INFO FLW-0962] 487 flavour swaps, listed in 5_4_eco_swaps.txt
   ECO repaired: setup 7.6 ps, 0 endpoints, TNS 0.0 ps
   ECO repaired: hold 2.7 ps, 0 endpoints
   ECO repaired: 100 slew, 0 capacitance violations
   ECO repaired: 7 register clock pins over 68 ps of slew

.. table:: ECO stage, before and after

   ======================================  =========  ==========
   Figure (extracted, the stage's count)   Routed     After ECO
   ======================================  =========  ==========
   Setup, slow corner                      -52.4 ps   +7.6 ps
   Hold, fast corner                       -11.6 ps   +2.7 ps
   Slew violations                         236        100
   Register clock pins over 68 ps          10         7
   ======================================  =========  ==========

The slew that is left is on loads whose drivers are already the fastest
flavour; a larger driver changes the footprint and needs the reroute that
section 2.1 could not do.

3. Final
========

``final-ccec65758d74`` starts from the ECO's database. Its final report:

.. code-block:: none

   worst slack max 7.6
   tns max 0.0
   worst slack min 3.6
   tns min 0.0
   Timing Repair Buffer                   9443    1983.55
   Total                                159145  150000.59

The ECO stage's database in this run was written from the session that had
extracted the layout, and extraction drops the router's patches. Sign-off
of ``final-ccec65758d74`` (commit 62d121d; stopped before its DRC had
finished) therefore failed routing on markers that the router had not
left:

.. code-block:: none

   fail rules/Min_Area/M2: 18326 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 4739 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Since commit bb515a4 the stage writes its swaps to a list, and a second
session (``eco_apply.tcl``) applies them, each checked against the master
that it replaces, to the routed database as read from the route stage.
Hold swaps now search both corners. A first run of that version stopped on
a swap list line whose name holds escaped bus indices, read back as a Tcl
list; the fields are now split on spaces. The swap search of that run
(``eco-117c1a56c8f1``, 489 swaps, the same figures as above) was not run
again: eco.tcl had not changed, so its folder was copied under the
stage's new key (``eco-e6997e61bed1``) and only the apply step ran there.

4. Reduced partition
====================

The reduced partition (``netlist-3a848e671a2b`` to ``final-61e5e9ae61be``,
the base's frozen netlist on a die of 76.032 x 177.12 um, 4 threads)
finished its detailed route in this session, 12,419 s in all for route,
fill and database at 4 threads:

.. code-block:: none

   Number of violations = 12076.   (first pass)
   Number of violations = 1608.
   Number of violations = 1112.
   Number of violations = 14.
   Number of violations = 0.

Its final report reads setup +16.9 ps and hold +6.8 ps, and
``make part-reduced-final-check`` passes:

.. code-block:: none

   PASS  utilization      53.0% of 74.30 x 174.96 um
   PASS  pins             781 signal pins on the spine edge
   PASS  scan_chains      2 chains of [3193, 3193] flops
   PASS  slvt_share       6982 of 35202 cells, 19.8%

``make part-pins`` with the reduced partition's final database passes:
783 pins compared with the base's, none moved or changed.

5. Reduced top, scratch run
===========================

To find the reduced top's problems before its partition was routed, a
scratch top ran on views of the reduced partition's placement
(``make top-reduced-global-route REDUCED_PART_VIEWS=.../views-place
TOP_LAYOUT_CORES=3``). Its floorplan's pins compare clean with the base's
(``compare_pins``: 1,488 pins, 338 on the north edge, which moves down by
27.810 um, none offending), and its placement met setup on ideal clocks
(+11.5 ps, ``place-975d0056fdd4``), with 16 slew violations. Its global
route did not converge: it was in its third round of ten extra iterations
to remove overflow after about an hour, had taken the non-default rules off
two clock trunks (``GRT-0273``), and was stopped to
give the machine to the base top's ECO. The base top's global route needed
one round. The reduced top's north strip above the north row is 8 rows
(2.16 um) where the base has 15 (4.05 um), which is where the pins of the
north edge turn down onto their M7 tracks over the row; the congestion map
was not written, so this cause is not shown.

6. Top final and its checks
===========================

``final-6a4463c6851d`` starts from ``eco-e6997e61bed1`` (489 swaps applied
to the routed database). Its final report:

.. code-block:: none

   worst slack max 7.6
   tns max 0.0
   worst slack min 3.6
   tns min 0.0
   Timing Repair Buffer                   9443    1983.55
   Sequential cell                        6214    2265.05
   Total                                159145  150000.59

``make top-final-check`` on it passes: the floorplan rules on the routed
layout (strips 4.050 um, channels 3.888 to 5.184 um, the keep-out at
(139.0, 266.6) to (149.0, 276.6), 338 north, 1,038 south and 110 west
pins) and the SLVT shares:

.. code-block:: none

   PASS  slvt_share       9792 of 37710 top cells, 26.0%
   PASS  block_slvt_share 65272 of 320574 cells, 20.4% (top 9792 of 37710, 8 x partition 6935 of 35358)

``make netlist-sims`` passes on it and on the partition: scan shift
through every chain and the four-state simulations of both levels, with
their self-tests failing on their planted faults as they must.

7. Flat timing
==============

``make flat-timing`` on ``final-6a4463c6851d`` and the partition's
``final-08acdc7c3e7a``:

.. code-block:: none

   corner  mode   setup flat  setup top  hold flat  hold top  flat    budget margin
   slow    func   -105.3      7.6        8.8        8.8       missed  99.6
   slow    shift  811.2       811.2      -1.9       -1.9      missed  126.4
   fast    func   166.7       191.0      3.8        3.8       met     28.7
   fast    shift  981.6       981.6      0.5        0.5       met     39.1

Three misses:

- ``u_part3/u_slice/u_queue/slice_data[1]$_DFF_P_/SI``, -105.3 ps in
  function mode: the head of a partition scan chain, reached from the top's
  ``scan_in`` port across the die. The partition alone has +482.6 ps there
  and the top on the partition views does not report the path in function
  mode; why the two sessions differ was not traced.
- ``u_part7/u_slice/u_queue/u_output_gate/u_icg/ENA``, -5.3 ps: the E5 gate
  enable behind ``slice_ready``, 26.3 ps worse than the partition alone,
  where the top on the views meets. What the view leaves out here was not
  traced.
- ``u_setup_in/head_lanes[1]$_DFF_P_/D``, hold -1.9 ps at the slow corner in
  shift mode, on the views as well. Sign-off judges hold at the fast corner
  and passes; the ECO stage's hold search at the slow corner runs on the
  flow's constraints in function mode, so it did not see this shift path.

The partition's minimum input budgets hold against the flat arrivals in
every corner and mode, the smallest margin 28.7 ps at the fast corner.

8. Hand-off folders of the base outline
=======================================

``make part-handoff`` and ``make top-handoff`` wrote
``build/handoff/base/alp_part`` (from ``final-08acdc7c3e7a``) and
``build/handoff/base/pessac_alp`` (from ``final-6a4463c6851d``, timed on
the partition folder's models): database, GDS, abstract, a timing model
and a SPEF name for each corner, netlist, an SDC for each mode, the pin
table and a README naming the inputs. Each target checks that every file
it lists is there and not empty. The reduced outline's folders
(``make part-handoff-reduced``, ``make top-handoff-reduced``) wait for the
reduced top.

9. Top sign-off
===============

``signoff run signoff/pessac_alp.toml --record`` on ``final-6a4463c6851d``
(commit bb515a4, 10 cores, 4,524 s for its DRC over 324 windows):

.. code-block:: none

   OPEN  electrical   7 of 13 items passed
   FAIL  slack        33 of 34 items passed
           fail pending/*: nothing fails under the pending row pessac_alp:slack:*: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row pessac_alp:routing:rules/*: remove the row
   FAIL  clocks       15 of 17 items passed
           fail port_skew/func/SS/core_clk: 0.075032 ns (at most 0.0588), wave_up$_DFF_P_/CLK at 0.5789, mean 0.6539; 1 of 735 port registers over
           fail pending/slew/*: nothing fails under the pending row pessac_alp:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed, 4524 s
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL pessac_alp (not signed off): 25 passed; failed: routing, slack, clocks; open: electrical

Setup (+7.6 ps) and hold (+3.8 ps) now pass in both modes at both corners,
routing passes with the keep-out margin and the patches kept, and the
clock slew that the first round left open passes. The three pending rows
for them are removed. What fails is the port skew of ``wave_up``, the
register behind ``wave_valid``, clocked 75.0 ps before the mean of the 735
port registers; it is on the pending list now, with the slew of 99 pins at
the slow corner (worst 0.432 ns at ``load_slew9051/A``) and of 62 to 65
clock gate test enable pins at the typical and fast corners. Both need
cells of another size and new wires, which the ECO stage cannot yet give.

The reduced partition's sign-off with ``--record`` (``final-61e5e9ae61be``)
reads SIGNOFF OPEN: 28 checks pass, among them slack (setup +15.2 ps, hold
+6.8 ps), DRC, LVS and the goals of the reduced die area and 55%
utilization, and ``frozen`` is open on its pending row (section 4).

10. Open after this round
=========================

- Top: the port skew of ``wave_up`` and the slew of 99 pins need a
  rerouting ECO, whose detailed route failed in this round for a cause not
  found; flat timing's three misses (section 7).
- Reduced outline: the partition's frozen logic (its chains must keep the
  base's order), the reduced top's global route, and then its sign-off,
  flat timing, pin comparison and hand-off folders. Release 1.0 waits for
  these.

With the pending list of commit 0b9b636, an ``--only
slack,clocks,routing,electrical`` run on the same layout (no sign-off)
reads:

.. code-block:: none

   OPEN  electrical   7 of 13 items passed, 223 s
   PASS  slack        33 of 33 items passed, 224 s
   PASS  routing      6 of 6 items passed, 515 s
   OPEN  clocks       15 of 16 items passed, 659 s
   SIGNOFF PARTIAL pessac_alp (not signed off): 2 passed; open: clocks, electrical

So a full run on this layout with the present pending list would end
SIGNOFF OPEN, on the port skew and the slew; the full run has not been
repeated.
