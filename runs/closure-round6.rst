====================================
Run record: top closure, sixth round
====================================

This round takes the slew misses of the top to their causes in the flow
rather than to a pass on the routed database: the partition's views now
carry the cells' transition limit on their input pins, the test inputs'
nets are repaired with their case analysis lifted, and a row crossing's
driver is sized on its extracted slew. The machine was replaced again, so
both levels were rebuilt from committed files, the top with these changes
from its synthesis on. The reduced partition is rebuilt at seven threads.

1. Causes and changes
=====================

The fourth round's sign-off of ``final-f45b5c5db433`` left 91 pins over
0.32 ns at the slow corner: 55 clock gate test enables behind one BUFx16f
(up to 0.43 ns), and port repeaters and output buffers at the far end of
the wires that cross a partition row (0.32 to 0.38 ns). The fifth round
found 160 of 4,104 partition input pins over 320 ps in flat timing, worst
0.90 ns. Three causes were read from the flow's scripts:

- The partition's timing views carry no transition limit on their input
  pins (``write_timing_model`` writes none), so no stage of the top saw the
  transition at a partition pin as a violation. A partition pin is a load
  like any cell pin, and the resizer only repairs what a limit names.
  ``flow/common/views.tcl`` now writes ``max_transition : 320`` on every
  input pin of each corner's view, the ``default_max_transition`` of the
  kit's Liberty (513 input pins in each corner's view of
  ``final-08acdc7c3e7a``). The sign-off reads the same views, so its
  electrical check now counts these pins too. A scratch check in ``sta``
  with a 500 ps input transition on such a pin reported it as a violation
  against 320 ps.
- The top's SDC holds ``scan_mode`` and ``scan_en`` by case analysis in
  both modes, and a net under case analysis carries no transition, so only
  the placement's resize step (where ``ports.tcl`` lifts it) repaired their
  fan-out, on placement estimates. The global route stage (``route.tcl``) and
  the ECO stage (``eco.tcl``) now lift it for ``repair_design`` and set it
  again, to the flow's function mode, for the timing repair. The global
  route stage's design repair keeps a slew margin of 20%, since routed
  slew came out above its estimate.
- A wire that crosses a partition row is don't-touch (``ports.tcl``), since
  no cell can stand on the row, so the resizer leaves it. The ECO stage
  now gives a crossing whose worst load reads over 290 ps on the extracted
  wires the BUFx16f of its driver's flavour.

The top's stage keys hash the views, so every stage of the top ran again.

2. Top rebuild with the changes
===============================

``make part-final`` rebuilt the partition into the same folders as before
(``route-cc5dd65c2793``, ``final-08acdc7c3e7a``); ``make part-views`` then
wrote the views with the pin limit. ``make top-final`` (commit 603712e,
layout stages at 8 threads) ran beside the reduced partition (7 threads).

Placement (``place-9e23ed954229``): the resize step found 1,516 slew and
260 capacitance violations and put 7,488 buffers on 1,516 nets; the top
then held 37,079 cells (35,719 in ``place-4d9bd911aa26``), and setup after
the placement's timing repair read +5.1 ps.

Clock tree (``cts-ee7fd00859f7``): setup -16.1 ps, TNS -25.9 ps after the
stage's repair, hold +10.0 ps with 878 hold buffers.

Global route (``route-b1c045a2a292``): before repair, setup read
-178.7 ps at ``u_setup_in/wr_en[8]``, behind the reset tree from
``u_reset/top_rst_n`` (a 169.9 ps repeater stage and an INVx1 at 300 ps);
the design repair with the test inputs free found 163 slew violations and
put 263 buffers on 152 nets, and the timing repair then left:

.. code-block:: none

   Total          7355923       2307576           31.37%             0 /  0 /  0
   worst slack max -2.0
   tns max -2.0
   worst slack min 9.2

(overflow 0, setup -2.0 ps against +3.9 ps in ``route-03fdb94fb0aa``.)

``make top-crossings`` on its global route:

.. code-block:: none

   south row: 1038 crossing nets, 1038 straight over the row on M7
   north row: 338 crossing nets, 338 straight over the row on M7
   check_crossings: PASS

3. ECO stage
============

Each ECO run starts from the routed database ``route-b1c045a2a292``, whose
extraction the search session read as:

.. code-block:: none

   ECO start: setup -61.7 ps, 4 endpoints, TNS -112.2 ps
   ECO start: hold -10.6 ps, 18 endpoints
   ECO start: 47 slew, 0 capacitance violations
   ECO start: 64 register clock pins over 68 ps of slew

- ``eco-2537a89b63f6`` (commit 603712e): the test inputs' case analysis
  lifted around ``repair_design`` and set again after it. The search sized
  46 row crossing drivers (their worst loads all read 320.0 ps, the limit
  itself, at the port repeaters), and read after its repair:

  .. code-block:: none

     ECO sized: setup 6.4 ps, 0 endpoints, TNS 0.0 ps
     ECO sized: hold 10.0 ps, 0 endpoints
     ECO sized: 3 slew, 0 capacitance violations
     [INFO FLW-0961] 13 clock drivers of slow leaves one flavour faster
     Signal 11 received
      2# sta::Properties::getProperty(sta::Pin const*, ...)

- ``eco-9e1774ca1048`` (commit 2886b4a, case analysis kept) and
  ``eco-870106f5d5a5`` (the ECO script of commit 62ec6da, in a scratch
  worktree) crashed the same way; so the crash comes with the rebuilt
  database, not with this round's changes. The second read 45 slew
  violations after its repair, against 3 with the crossing drivers sized.
- ``eco-98ca462f038b`` (log written line by line) and ``eco-d301c3560728``
  (scratch, every net estimated from placement again before the flavour
  passes) both crashed right after ``FLW-0961``, in the first setup pass,
  whose path search read each path pin's direction and clock from the
  timer's pin properties. Estimated parasitics did not avoid it.
- ``eco-0ed8edcb86fd`` (commit a513fbe's ECO script): the pass reads a path
  cell's direction and clock from the database, and the search ran
  through (79 flavour swaps, 176 cells new, resized or moved). Its apply
  session rerouted 352 nets and stopped in the detailed route's first
  pass on a pin of a net that the edits did not touch:

  .. code-block:: none

     Completing 30% with 754 violations.
     [ERROR DRT-1231] Pin u_packer/g_buffer\[0\].g_position\[1\].data\[48\]$_DFF_P_/SE does not have access point

  That search looks a path pin up in the database by its name, which the
  database holds with its bus brackets escaped, so cells with a bus index
  in their name were not found and not swapped. The trim stage's copy of
  the pass (``eco_vt.tcl``) takes the pin from the timer's object instead
  (commit a513fbe); the ECO search's copy was left as run, and is listed
  as a weakness.
- ``eco-eb721dabdee5`` (commit 0ab341c): the apply session also reroutes
  the signal nets of every cell within 1.08 um of a placed or moved cell,
  and on DRT-1231 removes the named pin's net's wires and routes again, at
  most four times.

4. Reduced partition
====================

``make part-reduced-views`` (commit 603712e) ran the reduced partition's
clock tree, route and final stages at seven threads
(``RPART_LAYOUT_CORES``), beside the top. Its detailed route
(``route-4524b0e4215e``) took 6,091 s, against 11,733 s at four threads
for ``route-28d2907b894e``, with the same count of violations in every
pass (13,391, 1,717, 1,449, 38, 1, 1, 0). ``final-53b2c0612445`` reported
setup +9.5 ps, TNS 0 and hold +5.9 ps, and the views were written in a
session per corner, with the transition limit on their 513 input pins.

.. code-block:: none

   check_floorplan part (make part-reduced-final-check)
   PASS  pins             781 signal pins on the spine edge
   PASS  scan_chains      2 chains of [3193, 3193] flops
   PASS  slvt_share       6982 of 35335 cells, 19.8%
   check_floorplan part: PASS

   compare_pins (make part-pins-reduced)
   783 pins compared, 0 offending
   compare_pins: PASS

``signoff run signoff/alp_part-reduced.toml -j 4 --record`` on it:

.. code-block:: none

   PASS  frozen       4 of 4 items passed, 199 s
   PASS  electrical   13 of 13 items passed, 904 s
   PASS  slack        36 of 36 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=13467 core_area_um2=13000 cell_area_um2=5446.8 wire_length_um=2.3179e+05
            power_mw=19.075 setup_slack_ns=0.011129 hold_slack_ns=0.005927
   SIGNOFF PASS alp_part-reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures it wrote equal those of the fifth round's second run, so
runs/signoff.csv is unchanged, and the reduced partition is signed off.

5. Where the top stands
=======================

``eco-eb721dabdee5`` (commit 0ab341c) searched as ``eco-0ed8edcb86fd`` did
(79 flavour swaps, 176 cells new, resized or moved), and its apply session
read:

.. code-block:: none

   [INFO FLW-0968] ECO edits: 126 cells and 126 nets added, 0 cells and 0 nets removed, 120 masters changed,
                   169 cells placed or moved, 440 pins reconnected
   [INFO FLW-0981] 5237 nets of neighbours of 176 placed or moved cells routed again
   [INFO FLW-0974] 5589 nets changed, 5463 wires removed
       Completing 80% with 14556 violations.
   [ERROR DRT-1231] Pin u_packer/g_buffer\[0\].g_position\[0\].data\[47\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0982] Attempt 1: u_packer/g_buffer\[0\].g_position\[0\].data\[47\]$_DFF_P_/SE had no access point,
                      net10329 routed again

The neighbours' reroute made the first pass far heavier (14,556 violations
at 80% against 754 at 30% without it) and did not prevent the stop. Both
stops are on a scan enable pin of a flop of ``u_packer/g_buffer[0]``, so the
cause looks to lie in those flops' pin access beside the ECO's new cells
rather than in the wires, which this reasoning has not yet checked against
the layout. The run's second attempt was in its first pass (60% with
24,994 violations) when the round landed, and it ended with the session.

Not done in this round: a top final stage on the present flow, its
sign-off, flat timing on it, and the reduced top. The top's recorded
figures stay those of ``final-f45b5c5db433`` (fourth round).

Next steps read from this round:

- Find what stands beside the two ``u_packer/g_buffer[0]`` flops in the
  ECO's search database, and keep the ECO's new and moved cells off the
  sites next to existing pins (placement padding for them in the ECO's
  legalization), checked by the router's pin access before the detailed
  route starts; take the neighbours' reroute out again if it is not needed.
- Look the ECO search's path cells up through the timer's object, as the
  trim stage now does.
- Then the top's final stage, its full sign-off, flat timing with the
  partition input transitions, and the reduced top on the signed-off
  reduced partition's views.
