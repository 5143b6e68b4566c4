=====================================
Run record: top closure, eighth round
=====================================

This round works on the three classes that kept the top's sign-off of
``final-00f39008557f`` (seventh round) at SIGNOFF FAIL: the clock slew at
the typical corner and one port register's skew (clocks), the setup miss at
``u_part7/slice_ready`` (slack) and seven crossing wires over the slew limit
(electrical). Each cause was read on that layout's sign-off parasitics with
scratch OpenROAD sessions (not committed) before the change. The top was
built again from its clock tree stage; the floorplan, placement and
synthesis folders of the seventh round were reused. The reduced top was
built again from its clock tree stage with the same hooks.

1. Clock slew at the typical corner
===================================

1.1 What the layout showed
--------------------------

A scratch session read ``final-00f39008557f`` with the typical corner's
libraries and sign-off's ``TT.spef`` and listed every clock pin over 55 ps.
All misses sit on leaf nets of the tree builder, in two groups:

.. code-block:: none

   147.1 u_packer/g_buffer[2].g_position[1].u_gate/u_icg/CLK  net clknet_2_2__leaf_core_clk_gates1_clk  BUFx12_SL, 8 loads
   117.0 u_packer/g_entry[1].u_gate/u_icg/CLK                 same net
    95.9 u_tracker/g_record[4].u_gate/u_icg/CLK               net clknet_2_0__leaf_core_clk_gates1_clk  BUFx12_SL, 11 loads
   113.0 u_packer/g_buffer[2].g_position[3].data[12]$_DFF_P_/CLK  net clknet_3_6_0_u_packer/g_buffer[2].g_position[3].position_clk

   Net clknet_2_2__leaf_core_clk_gates1_clk
    Wire capacitance: 30.20, total 49.04-58.41 fF
    driver clkbuf_2_2__f_core_clk_gates1_clk (159, 283), slew 31.5 ps at its output
    loads: clkload494 CKINVDCx20 (159, 283), clock gates at x = 116 to 118 (five),
           136 (two) and 177 (one)

The leaf buffer stood where the builder's H-tree put it, 29 um from the
centre of its sinks and 45 um from the farthest; the driver's own output
slew was 31.5 ps and the wire made the rest. On the clock tree stage's
database (``cts-ee7fd00859f7``) 42 leaf buffers stood more than 10 um from
their sinks' centre, and 26 leaf nets had a sink more than 30 um from the
buffer; the worst were the position clocks of the packer's third position,
whose registers lie up to 50 um from their centre.

1.2 Change
----------

``cts.tcl``, after the tree is built: each leaf buffer (a ``clkbuf_*``
whose loads are registers or clock gates) moves to the centre of its sinks
with the builder's dummy loads, and a leaf whose sinks lie more than 22 um
from that centre is halved along its longer side, each further half getting
a copy of the buffer on the same input net, so that no sink changes its
depth in the tree. A scratch session applied the step to
``cts-ee7fd00859f7`` and estimated the slow corner from placement:

.. code-block:: none

   before  u_packer/g_buffer[2].g_position[1].u_gate/u_icg/CLK        67.1 ps
   after                                                               31.2 ps
   before  u_packer/g_buffer[2].g_position[3].data[12]$_DFF_P_/CLK    42.1 ps
   after                                                               16.0 ps
   [INFO FLW-0935] Leaf nets: 349 leaf buffers moved to their sinks' centre, 45 copies for sinks beyond 22.0 um

The placement estimate at the slow corner reads less than half of what
sign-off read routed at the typical corner (67 ps against 147 ps at the
same pin), so the step acts on distance and not on an estimated slew.

2. The top's registers against the partitions' registers
=========================================================

2.1 What the layout showed
--------------------------

The seventh round's sign-off timed ``wave_ready`` to ``u_part7/slice_ready``
at -8.8 ps. The input budget of ``wave_ready`` counts from the mean clock
arrival of the top's registers, and the partition's pin from its own clock
pin. A scratch session on ``final-00f39008557f`` with sign-off's ``SS.spef``
(one corner, as sign-off) measured each column branch's registers and each
partition's clock pin (ps):

.. code-block:: none

   branch   registers  mean    partitions' registers (pin + 269.3 from the view)
   regs0      317      616.8   u_part0 349.2, u_part4 348.8  -> 618.3
   regs1      411      665.1   u_part1 375.0, u_part5 374.3  -> 644.0
   gates1    2937      680.1   -> 644.0
   regs2      653      657.2   u_part2 369.8, u_part6 372.3  -> 640.4
   gates2    1045      666.6   -> 640.4
   deep2      700      669.4   -> 640.4
   regs3       24      610.9   u_part3 337.0, u_part7 336.9  -> 606.3
   all top registers: 669.5 (sign-off's mean for the port budgets)

The clock tree stage had balanced every branch to within 10 ps of its
partitions on placement estimates (FLW-0931 in ``cts-ee7fd00859f7``).
Routed, the branches of columns 1 and 2, which hold most of the top's
registers, came out 15 to 36 ps late, and the top's mean stood 43 ps after
the partitions' mean. Every input budget into a partition lost that much,
and ``u_part7``, in column 3 and clocked earliest, lost most.

2.2 Change
----------

The ECO search (``eco.tcl``) measures each branch again on the extracted
parasitics at the slow corner and removes one delay buffer of its chain at
a time while the branch stands more than 11 ps (half a buffer) after its
partitions, or adds one while it stands more than 11 ps before them. A
search run on ``route-b1c045a2a292`` (scratch folder, not a stage) gave:

.. code-block:: none

   [INFO FLW-0984] Branch regs0: -0.4 ps from its partitions' registers, 0 delay buffers removed, 0 added, now -0.4 ps (slow)
   [INFO FLW-0984] Branch regs2: 16.9 ps from its partitions' registers, 1 delay buffers removed, 0 added, now -5.8 ps (slow)
   [INFO FLW-0984] Branch gates2: 27.5 ps from its partitions' registers, 1 delay buffers removed, 0 added, now 4.1 ps (slow)
   ECO sized: slow corner setup 25.5 ps
   ECO repaired: slow corner setup 31.6 ps
   ECO repaired: hold 10.0 ps, 0 endpoints

against +13.3 ps setup after the seventh round's search on the same
database. The session's parasitics differ from sign-off's (the search's own
extraction on the route stage's database, before the ECO's full route), so
the branches of column 1 read less late there than in the table above.

3. Port register skew
=====================

Sign-off read ``u_regs/u_core/idle_timeout[3]`` 62.4 ps ahead of the mean
at the slow corner, against 58.8 ps. On the clock tree stage's database the
same register read 25.7 ps ahead, so the tree stage's estimate cannot find
it. Two steps are added. The tree stage delays a port register more than
38 ps ahead of the mean by one ``BUFx2`` ahead of its clock pin
(``wave_up`` and ``release_copy`` in this round's tree, 50.1 and 53.8 ps).
The ECO search does the same on the extracted parasitics for a port register
more than 45 ps ahead, with two buffers beyond 70 ps. Port registers are the
registers in the fan-out of an input or the fan-in of an output, test inputs
and clocks left out: 737 on the tree database, where sign-off counts 735.

4. Crossing wires over the slew limit
=====================================

The seven pins over 320 ps in ``final-00f39008557f`` sit at the far ends of
195 um crossings. Their drivers' own output slew was 50 to 54 ps; the wire
made the rest. A scratch session on sign-off's ``SS.spef`` replaced the
driver of three of them:

.. code-block:: none

   output875/A               BUFx8_SL 323.4 ps -> BUFx16f_SL 303.3 ps, BUFx12f_SL 310.0 ps
   port_repeater_1461640/A   BUFx8_SL 323.1 ps -> BUFx16f_SL 303.0 ps
   output983/A               BUFx8_SL 322.9 ps -> BUFx16f_SL 302.8 ps

The ECO search upsized a crossing's driver to BUFx16f when its worst load
read over 260 ps on the route stage's wires, but the ECO's full route can
raise a crossing's wire capacitance by half or more (net2251 from 23.5 to
53.2 fF, seventh round). The threshold is now 200 ps: 351 drivers were
upsized in the scratch search on ``route-b1c045a2a292``.

5. Runs and results
===================

The top was built again from its clock tree stage by ``make top-final`` at
commit 5fe0210 (stages ``cts-34c1d5302c84``, ``route-51bdd3f72575``,
``eco-00956124128e``, ``trim-5b99ad668285``, ``final-b9c3fd89cf03``; the
seventh round's floorplan and placement folders reused). The reduced top
was built again from its clock tree stage by ``make top-reduced-final
TOP_LAYOUT_CORES=7`` on the same commit (``cts-59e18a6135a1``,
``route-c9152341b913``, ``eco-fe4ec47f4cc8``, ``trim-5d980ff4b48d``,
``final-1fc59e7d3733``). Both were then judged by ``signoff run --only``
(no sign-off, SIGNOFF PARTIAL/FAIL verdicts of subsets), since a full run
takes about 90 minutes, most of it DRC, and did not fit in this round.

.. code-block:: none

   top, flow's own reports (ps)        seventh round        this round
   tree stage, setup / hold           -                     -19.9 / +9.9
   global route after repair          -2.0 / +9.2           -16.2 / -4.7
   ECO search, slow setup / hold      +13.3 / +10.0         +30.6 / +10.0
   ECO search, clock pins over 68 ps  64                    0
   final report, setup / hold         +9.9 / +10.0          +5.7 / -5.2

   top, signoff run --only slack,clocks,electrical,levels,power -j 8 (build/signoff-top-r8)
   setup/func/SS     -8.8 ps (wave_ready to u_part7/slice_ready)   +18.6 ps (setup_valid to u_setup_in/head_bank[7])
   hold, worst       +10.0 ps                                        -18.5 ps at SS, -17.4 at FF, setup_data[12] to
                                                                     u_setup_in/g_entry[0].data[12]; 20 endpoints at SS
   clocks            FAIL (113 ps slew at TT on 24 pins, port        PASS, 16 of 16: slew at TT 31.3 ps worst,
                     skew 62.4 ps)                                  port skew 46.5 ps against 58.8
   electrical        7 pins over at SS, 0.3234 ns worst            33 pins over at SS, 9 at TT, 6 at FF,
                                                                    worst port_repeater_631557/A 0.4112 ns
   levels, power     pass                                           pass

   reduced top, signoff run --only slack,clocks,electrical -j 6 (build/signoff-rtop-r8)
   final report      setup -55.2, hold -9.6 (seventh round)         setup +5.5, hold -8.0
   sign-off          none                                           setup +6.0 ps; hold -4.7 ps at FF,
                                                                    setup_data[246], 2 endpoints; clocks and
                                                                    electrical pass

``make top-final-check`` passes on ``final-b9c3fd89cf03`` (SLVT share
24.1% for the top's cells, 20.2% for the whole block; floorplan, keep-out,
pins and channels as before).

6. What is left, and what the round shows
=========================================

- The clock class is closed on the top's layout: the leaf step of
  section 1 removed every typical-corner clock slew miss, and port skew
  passes.
- Setup meets on both tops at sign-off's slow corner; the partitions'
  ``slice_ready`` inputs no longer bind.
- Hold now misses on the ``setup_data`` inputs of ``u_setup_in``'s entry
  registers (-18.5 ps on the base top, -4.7 ps on the reduced top). These
  registers lie behind gates of branch gates1, from which the ECO removed
  two delay buffers (33.7 to -4.8 ps) on the base and three on the reduced
  top (76.1 to 0.7 ps), so they are clocked earlier than before, and the
  hold repair of the ECO search ran before the apply session's full route.
  Not yet read further: whether the trim stage's hold pass (which ended at
  -5.2 ps in the flow) or the full route's new wires took the rest.
- Electrical got worse on the base top (33 slew pins at the slow corner,
  worst 0.4112 ns at ``port_repeater_631557/A``), while the reduced top
  passes. The pins were not read in this round; the change of section 4
  upsized 349 crossing drivers, which loads the nets ahead of them.
- Flat timing, netlist simulations and a full sign-off run (DRC, LVS and
  the rest) were not run on ``final-b9c3fd89cf03`` or
  ``final-1fc59e7d3733`` in this round.
