====================================
Run record: top closure, fifth round
====================================

This round takes the slew pass by extracted slew into the ECO stage, finds
that the top's wires deliver transitions far over the cells' limit at the
partitions' input pins, where neither the views nor the sign-off count
them, and rebuilds the reduced partition with the base's scan chains. The
top's stages up to ``route-03fdb94fb0aa`` are those of the third round's
record; ECO, trim and final run at 8 threads.

1. Transition at the partitions' input pins
===========================================

The flat timing miss of the fourth round (-105.6 ps at the head of
``u_part3``'s scan chain) comes with 755 ps of transition at the
partition's first cell. A probe of ``final-f45b5c5db433`` (openroad
session of its own, 2 threads, both corners' SPEF read from the final
stage) read the transition at every connected input pin of the eight
partitions at the slow corner:

.. code-block:: none

   OVER 100 ps: 2629 of 4088
   OVER 200 ps: 770 of 4088
   OVER 290 ps: 235 of 4088
   OVER 320 ps: 160 of 4088
   OVER 400 ps: 77 of 4088
   OVER 600 ps: 4 of 4088

and listed the nets whose driver stands more than 200 um from the pin, the
worst of them:

.. code-block:: none

   u_part3/scan_in[0]    378.4 um  slew 762.3  driver input145 BUFx10_ASAP7_75t_SL
   u_part3/rst_n         314.0 um  slew 561.6  driver u_reset/_13_ BUFx3_ASAP7_75t_SL
   u_part7/scan_mode     309.8 um  slew 898.9  driver scan_mode_buffer1492 BUFx10_ASAP7_75t_SL
   u_part7/scan_en       276.9 um  slew 598.8  driver load_slew7969 BUFx24_ASAP7_75t_SL
   u_part4/wr_word[9]    266.0 um  slew 573.0  driver max_cap4736 BUFx16f_ASAP7_75t_SL

The cells' limit is 320 ps (their ``max_transition``, which the sign-off's
electrical check applies to cell pins). The partition's views are
characterized at 0 ps input transition and carry no limit on their pins,
so the top on the views times these pins as if the transition were 0 and
the sign-off's electrical check does not count them; the partition's
first cell sees the real transition, and the partition's own sign-off
assumed a BUFx4 driving each input. The 91 pins of the fourth round's
electrical row are cell pins only.

Flat timing now reports, in its top session, each copy's worst transition
at its input pins and the number over 320 ps, and fails the run on any
(commit 09d66ea); its self-test runs the small case with a 1 ps limit and
sees it fail.

2. Slew pass by extracted slew, further attempts
================================================

The pass of the fourth round (branch ``wt-eco-slew``, not in the flow)
was run again with these changes, each from the run before it. All start
from ``route-03fdb94fb0aa``; the search sessions are deterministic and
gave the same edits in each run that reached its apply session.

- A driver whose own output transition is under half its late loads'
  worst (the wire makes the transition, so a larger driver does not help)
  gets a repeater, BUFx12f, halfway along the path from its late loads'
  centre to the driver (first along x, then along y), moved to the
  nearest point of that path that stands on no partition; it drives the
  late loads alone. Partition input pins count as loads, so the nets of
  section 1 are taken.
- ``eco-eba5dd8d8411`` (stopped in its search): 54 of those repeaters
  failed with ``RSZ-3017`` when put before the late loads. The repeater
  now goes after the driver when every load is late, or when the tool
  refuses.
- ``eco-40ea763a7b22`` (stopped in its search): the same 54 failed with
  ``RSZ-3003``; they are the port wires across a partition row, which
  ``ports.tcl`` marks don't-touch because no cell can stand on them. Such
  a net now only gets a larger driver. The search then read:

  .. code-block:: none

     [INFO FLW-0977] 274 nets with loads over 290 ps: 57 group buffers, 106 drivers larger, 113 repeaters,
                     35 buffers after drivers, 0 left
     ECO slew: setup -52.4 ps, 2 endpoints, TNS -55.8 ps
     ECO slew: 27 slew, 0 capacitance violations
     ECO sized: setup 6.1 ps, 0 endpoints, TNS 0.0 ps
     ECO sized: hold 10.0 ps, 0 endpoints
     [INFO FLW-0968] ECO edits: 333 cells and 333 nets added, 0 cells and 0 nets removed, 179 masters changed,
                     410 cells placed or moved, 1603 pins reconnected

  (the counts of slew are the resizer's, on estimated parasitics for the
  changed nets; the summary after the flavour swaps reads a worst setup
  of -1,635.1 ps with 0 failing endpoints, as it did in the fourth
  round's ``eco-a94d763acfcd`` whose final stage met, and the cause of
  that reading was not traced).
- ``eco-e09146890876``: without the routed guides read into the global
  router (only ``-resistance_aware`` kept), the detailed route stopped in
  its third pass at 30% with the error of the fourth round's third
  attempt, on the same pin, a net that the ECO did not change:

  .. code-block:: none

     [INFO DRT-0199]   Number of violations = 680.
     [INFO DRT-0195] Start 2nd optimization iteration.
     [ERROR DRT-1231] Pin u_packer/forming_attrs\[5\]$_DFFE_PP_/D does not have access point

  So the routed guides are not its cause; the edits of the slew pass are
  (the fourth round's ECO without them routed to 0).
- ``eco-16032c19af57``: the detailed route in two calls, the first ending
  after its second pass. The second call kept the first one's pass limit
  (the router keeps the last one given) and ended after two passes with
  1,310 violations (its first pass rose from 680 to 1,310); the trim and
  final stages ran on that database, which is not used.
- ``eco-94463b383ee7``: the second call names its pass limit and the stage
  fails on any violation left. It was stopped in its search so that the
  round could land, and its result is not known.

The flow that builds ``final-f45b5c5db433`` stays that of commit e80454b.

3. Reduced partition with the base's scan chains
================================================

``make part-reduced-views`` resumed the killed run from its detailed
route, alone on the machine (4 threads): ``route-28d2907b894e`` routed in
11,733 s with 13,391, ... 1, 1 and 0 violations, ``final-f89072f91131``
reported setup +9.47 ps and TNS 0, and the views were written in a
session per corner.

.. code-block:: none

   check_floorplan part (make part-reduced-final-check)
   PASS  utilization      53.1% of 74.30 x 174.96 um
   PASS  pins             781 signal pins on the spine edge
   PASS  scan_chains      2 chains of [3193, 3193] flops
   PASS  slvt_share       6982 of 35335 cells, 19.8%

   compare_pins (make part-pins-reduced)
   base die  (0.000, 0.000) (76.032, 190.080)
   other die (0.000, 0.000) (76.032, 177.120)
   783 pins compared, 0 offending

The first sign-off of ``signoff/alp_part-reduced.toml`` on it (-j 12) read
SIGNOFF FAIL on two items only: the frozen check found nothing under the
pending row of its logic (so the rebuild with the base's chains has 0
logic changes, and the row is removed), and the record check found the
wire length 231,790 um against the 207,930 um recorded from
``final-61e5e9ae61be``. Hold at the fast corner read +5.9 ps in both modes.
A second run with ``--record`` wrote the figures of this layout into
runs/signoff.csv (cell area 5,446.81 um2, setup +11.1 ps, hold +5.9 ps,
power 19.08 mW, wire length 231,786 um), but the machine that ran it was
replaced before its verdict was read, and its report is lost. The reduced
partition is therefore not counted as signed off until the run is made
again on a rebuilt layout.

4. Rebuild on a new machine
===========================

The machine was replaced, and ``make part-final`` and ``make top-final``
rebuilt both levels from committed files (partition at 4 threads, top
layout stages at 8). The partition came out in the same stage folders as
before (``route-cc5dd65c2793``, ``final-08acdc7c3e7a``) and passed its
sign-off again at commit 09d66ea (SIGNOFF PASS, 29 checks, setup +21.0 ps,
hold +7.5 ps, power 18.98 mW, the record check within its limits). The top
came out in the same folders up to ``trim-f0f7e9f5f45f``; its final stage
got the new folder ``final-c1b15940c74e`` only because the partition's GDS
carries the date it was written, which the stage key hashed. Since commit
64f36bf the key reads the GDS without its dates (``scripts/gds_key.py``).

``make flat-timing`` on ``final-c1b15940c74e`` (commit 64f36bf, 4 threads)
gives the fourth round's slack again (slow corner func setup -105.6 ps flat
against +11.8 ps on the views; shift mode and the fast corner met; hold
+9.8 and +5.0 ps) and now fails on the partition input transitions, as the
probe of section 1 read them:

.. code-block:: none

   Transition at the partitions' input pins, top on the views, against 320 ps
   copy     pins  over  worst  worst pin
   u_part0  513   28    570.1  u_part0/hdr_wave[1]
   u_part1  513   20    550.1  u_part1/hdr_wave[1]
   u_part2  513   14    499.5  u_part2/scan_in[0]
   u_part3  513   29    762.3  u_part3/scan_in[0]
   u_part4  513   28    573.0  u_part4/wr_word[9]
   u_part5  513   20    621.8  u_part5/scan_mode
   u_part6  513   5     800.6  u_part6/scan_mode
   u_part7  513   16    898.9  u_part7/scan_mode

That is 160 of 4,104 pins at the slow corner in func mode (the
shift mode reads the same; the fast corner 141 in both modes). The reduced partition's stages were resumed to its
detailed route (``route-28d2907b894e``), which had not ended when the
round landed.
