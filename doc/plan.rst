=======================
Pessac-ALP design plan
=======================

Pessac-ALP is the barycentric and attribute-fetch lane packer of a shader
engine. It packs 2x2 quads from the rasterizer into 32-lane waves, keeps each
primitive's barycentric planes and vertex attributes in one of 64 slots,
gathers those words to every quad that uses them, and evaluates
perspective-correct barycentrics for every quad. It is built in the ASAP7 kit
at 850 MHz as two levels of hierarchy: a top level that holds the spine logic
and eight instances of one hardened partition. What is seen at the ports and
registers is specified in the interface specification. This document gives
the implementation: levels, units, floorplan, clocking, power and the budgets
behind them.

1. Levels, clocks and modes
===========================

The names below are used by every configuration, constraint file and script.

.. table:: Levels, clocks and modes

   ======================  =====================  ==========================================================
   Item                    Name                   Notes
   ======================  =====================  ==========================================================
   Top level               ``pessac_alp``         spine logic, crossbar, eight partition instances
   Partition               ``alp_part``           one hardened master, instances ``u_part0`` to ``u_part7``
   Core clock              ``core_clk``           850 MHz (1.176 ns), both levels
   Fabric clock            ``fabric_clk``         400 MHz (2.5 ns), top only, asynchronous to ``core_clk``
   Functional mode         ``func``               ``scan_en`` = 0, ``scan_mode`` = 0
   Scan shift mode         ``shift``              ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 100 MHz
   ======================  =====================  ==========================================================

Partitions ``u_part0`` to ``u_part3`` form the north row from west to east in
orientation R0, and ``u_part4`` to ``u_part7`` the south row in orientation MX,
so ``u_partN`` and ``u_part(N+4)`` share a column. Partition N holds bank N,
quad position N of every wave and wave slice N.

2. Units
========

The top holds the units that see a whole wave, and each partition holds the
units that see one bank or one quad. The estimates below are the
specification's and are replaced by synthesis counts in the run records.

.. table:: Units and planned sizes

   ==================  =========  =========================================================  ============
   Unit                Level      Function                                                   Cells (est.)
   ==================  =========  =========================================================  ============
   Setup input         top        takes 256-bit beats, assigns words to slots, write bus     1,500
   Slot allocator      top        picks a slot in a bank the forming wave does not use       1,500
   Packer              top        forms waves, lane primitive index, early close, timeout    1,500
   Gather sequencer    top        read commands and crossbar selects of an issued wave       1,000
   Crossbar            top        eight 8:1 multiplexers of 128 bits, one per slice          5,000
   Retire tracker      top        open bits and references over 16 waves, frees slots        2,500
   Registers and CDC   top        AHB-Lite slave, configuration, counters, synchronizers     2,500
   Reset and clock     top        reset synchronizers, pipelined reset tree                  500
   Bank                partition  two 256x64 SRAMs, write buffer, read-over-write arbiter    5,000
   Evaluator           partition  FP32 planes, reciprocal and products for four pixels       13,000
   Output slice        partition  queue of 12 beats for header, attribute and barycentrics   4,000
   ==================  =========  =========================================================  ============

``EVAL_INTERVAL`` is the sizing constant. It sets how many cycles the
evaluator may take for one quad, so it sets how many floating-point units are
shared. It may lie from 6 to 12 and is set at the first synthesis to the value
that brings the partition nearest 22,000 cells. It is a package constant,
because the hardened partition is instantiated without overrides.

3. Memories
===========

Each bank is two ``fakeram_256x64`` macros, one for bits 63:0 and one for bits
127:64 of every 128-bit word, addressed together at {slot, word}. They are
reached only through the wrapper ``alp_sram``. The macro's Liberty is typical
only, so its arcs carry a 10% derate in every corner.

4. Throughput and latency
=========================

The throughput target is one wave every 18 cycles for waves of four new
primitives with two attributes each. Such a primitive has 3 + 3 x 2 = 9 words,
and a wave 36 words. The setup port carries two words a beat, so a wave needs
18 beats when no lane is left empty, which holds only because a primitive may
start in either lane. A format that starts every primitive in lane 0 would
need 4 x 5 = 20 beats.

The bank of each primitive spends 9 cycles writing and 9 reading, which is
also 18, and every primitive of a wave is in its own bank. The evaluator needs
``EVAL_INTERVAL`` cycles a quad, well under 18. The wave rate is therefore the
larger of ``EVAL_INTERVAL`` and a bank's writes plus reads, as planned.

The writes of one wave fall in the same cycles as the reads of the wave
before it, and a write into a bank that is being read waits. A wave whose
last word waits is issued late, so the bench's mean over a window of waves
rises above 18 although the setup port never stalls. The allocator therefore
takes banks that no closed wave has still to read. When the last primitive of
a wave is allocated, the forming wave holds three banks and the wave before
it at most four, which leaves at least one of the eight banks for it. Every
wave is then issued a fixed time after its close, and the wave rate is set by
the setup port alone.

The latency from wave issue to the first gathered word at the pins is 5
cycles, with one register at each partition boundary.

.. table:: Gather pipeline

   ====  =====================================  ==========================
   Edge  Register                               Place
   ====  =====================================  ==========================
   E0    wave issue and read command            spine
   E1    read command                           partition, beside its pins
   E2    SRAM address sampled                   partition
   E3    bank data                              partition, beside its pins
   E4    crossbar output, slice input           destination partition
   E5    slice output, drives ``wave_data``     destination partition
   ====  =====================================  ==========================

Slot lifetime bounds the time a wave may stay in flight. A throughput wave
holds four slots from its first setup beat to its retire, so 64 slots carry 16
such waves, and one wave every 18 cycles holds while that time stays under
16 x 18 = 288 cycles. The interface specification states the retire latency
that keeps it there.

5. Floorplan
============

5.1 Partition
-------------

The partition outline is derived from a flip-flop count, because scan
flip-flops are more than three times the area of an average gate. The plan's
first estimate and the first synthesis by the project's flow give the
following.

.. table:: Partition area

   ===========================================  ==============  ================
   Item                                         Estimate (um2)  Synthesis (um2)
   ===========================================  ==============  ================
   scan flip-flops at 0.3645 um2                1,980 (5,500)   2,455 (6,734)
   other cells at about 0.10 um2                1,650 (16,500)  2,642 (25,544)
   10% growth from repair and the clock tree    363             510
   two ``fakeram_256x64`` at 16.72 x 42 um      1,404           1,404
   total at 100%                                5,397           7,012
   total at 50% utilization                     10,795          14,023
   ===========================================  ==============  ================

The synthesis is 30% over the estimate, mainly in the evaluator, so the
outline was derived again from it. The width stays at 76.032 um, so that the
pin edge and the top's columns do not move, and the height becomes 190.08 um,
which gives a core of 74.304 x 187.92 um at 50.2% utilization. Both sides are
snapped so that rows, sites and the M4 to M6 tracks line up in abutted and
mirrored copies.

Every pin lies on the spine edge, which is the south edge in R0, and
``core_clk`` is at its middle. The SRAM macros stand on the east edge of the
core in R0, with their pins on their west edge facing the logic, between y =
15.1 and 100.3 um, so that the write bus and read data run short to the spine
edge and the north 13 um that the outline change takes hold no macro.

5.2 Top
-------

The top is two rows of four partitions facing a horizontal spine. Inputs
enter at the north edge and run down over the north row on M7 to the spine.
Wave slices leave every partition at its spine edge and run south, the north
row's over the south row on M7, to the south edge. The ``slice_data`` pins
fill the western half of a partition's spine edge, at the same x in both
rows. A north slice's ``wave_data`` pins lie under its ``slice_data`` pins
and a south slice's half a partition width east of them, so that a column's
two slices cross the south row side by side. Every north and south port
has its buffer in the edge strip under its pin and a repeater where its wire
enters the spine, and the wire between the two crosses the partition row
whole, because no cell can stand over a partition. The global router is
given M8 as its highest layer with no capacity, because it takes the tracks
of its highest layer wherever the layer below is obstructed, which with M7
on top removed M7 over the partitions. The router also halves a layer over
any macro obstruction on the layer below when it takes the layer's default
via to be fat, and it takes VIA78 (54 nm long on M7, against a 64 nm pitch)
for M7. The global route stage names the kit's default vias without M7, so
that M7 over the partitions keeps all its tracks. Detailed routing stops at
M7.

The spine height is set by horizontal routing tracks, not by cells. Every
column cut carries the crossbar (1,024 wires), the write bus (about 290) and
header, command and control wires (about 400), about 1,700 in all. The spine
can use 60% of M4 (pitch 48 nm, 20.8 tracks per um) and M6 (pitch 64 nm, 15.6
tracks per um) and a fifth of M2 (pitch 36 nm, 27.8 tracks per um), which gives
0.6 x (20.8 + 15.6) + 0.2 x 27.8 = 27.4 wires per um. The monitor keep-out
removes M2 and M4 over 10 um, which costs (0.6 x 20.8 + 0.2 x 27.8) x 10 = 181
wires at its cut.

A 70 um spine would give 1,918 wires, and 1,737 at the keep-out, which is
only just above the need. Its global route overflowed by 7,568 on M2, M4 and
M6 over the whole stretch between the middle of column 0 and the middle of
column 3, and by 9,544 with the spine's cells spread at 45% density, so the
local wiring of the spine's own logic takes more of those layers than the
derivation allows for. The spine is 100 um tall. It gives 2,740 wires, and
2,559 at the keep-out, so the through wires take 62% and 66% of them.

That count of 1,700 wires does not hold for the placed design. At the clock
tree stage of run ``cts-049d0f3b1a58``, 2,750 to 2,960 nets span each column
cut, and global route overflows. Each column's two crossbar multiplexers
stand at opposite edges of the spine, so every ``bank_data`` bit runs along
it twice. Both multiplexers of a column now stand beside the centre line,
so one run of each bit serves them. The cuts of placement
``place-71965ee9f839`` carry 1,800 to 2,070 nets, and its global route
``route-c98f217c0c7c`` has no overflow, so the spine stays 100 um tall.

.. table:: Base outline

   ==================  ==============  ===================================================
   Item                Size            Derivation
   ==================  ==============  ===================================================
   Partition           76 x 190 um     section 5.1
   Channels            5 um            between columns, top routing only, no cells
   Edge strips         4 um            north and south, port buffers and input registers
   West and east edge  4 um            margin to the die edge
   Spine               319 x 100 um    horizontal tracks at the keep-out
   Die                 327 x 488 um    4 x 76 + 3 x 5 + 2 x 4 wide, 4 + 190 + 100 + 190 + 4 tall
   ==================  ==============  ===================================================

The monitor keep-out is a 10 x 10 um hard placement blockage with routing
blockages on M1 to M4, in the spine and off its centre line. Only M6 runs
horizontally over it, so most crossbar wires pass beside it. It was first
placed between columns 1 and 2, centred at (163.7, 254.0) um with its lower
edge 4.9 um above the spine's centre line, where the spines of both outlines
overlap. The first power map, from the sign-off power check of the routed
top ``final-a0f6ac644bca``, puts the spine's hotspot at (147.5, 271.6) um,
in the setup and allocation logic of column 1, at 2.24 W/mm2 over a 25 um
window against a spine mean of 0.50 W/mm2. The keep-out moved there once,
centred at (144.0, 271.6) um, 3.5 um west of the hotspot so that a tap
column at x 149.688 um stays outside it. Its lower edge is 22.6 um above the
centre line and its upper edge 4.1 um below the top of the spine that both
outlines share (280.7 um).

5.3 Outline change
------------------

The reduced outline gives up a strip of about 6% of the die height at the
north edge. Each partition row gives 7% of its height (13.3 um), and the north
strip gives the rest and keeps 8 rows (2.16 um). The spine keeps its height.
The south row stays at the south edge, and the spine and north row move south
by one partition's loss.

.. table:: Outline change

   ====================  ===================  ===================
   Item                  Base                 Reduced
   ====================  ===================  ===================
   Die height            488.2 um             about 459.8 um
   Partition height      190.08 um            about 176.8 um
   Spine (y)             194.1 to 294.0 um    about 180.8 to 280.7 um
   West pin band (y)     196 to 248 um        196 to 248 um
   ====================  ===================  ===================

West pins keep their exact places, so they lie from the start in the part of
the spine that both outlines share. South pins keep their places, and north
pins keep their x positions and order.

6. Clocks, resets and test
==========================

``core_clk`` enters at the west edge and runs east along the spine as a trunk
on M6 and M7 with a non-default rule, with one tap for each column. Each
partition's clock pin is at the middle of its spine edge. Each tap feeds its
two partitions' clock pins through one buffer, roots the tree of the
column's free registers through a second and the tree of its clock gates
through a third. Ahead of the second and the third a chain of
``BUFx2_ASAP7_75t_L`` delays each branch's registers until their mean clock
arrival at the slow corner equals the partitions' mean, which is the pin's
arrival plus the mean that the partition's timing view states. With one
shared branch the registers behind a gate came about 40 ps after the free
ones, and the port registers, which are free, sat that far ahead of the
mean. Gates with more than 128 registers, whose trees are a level deeper,
take a fourth branch of their own, because on the shared gate branch the
setup entry registers came 79 ps after the mean. Both means are
counted as the port budgets count them, midway between early and late
arrival, with clock gates left out, so that the two levels' budgets meet. The
chain scales with the corner more than a partition's tree does, so the
top's registers are 22 to 35 ps early at the fast corner in run
``cts-049d0f3b1a58``, which hold repair
covers. The SRAM clock pins join the register tree, not a separate macro
tree.
``fabric_clk`` serves only the register block at the west end of the spine.

Inside a partition the tree is built of ``BUFx12_ASAP7_75t_L`` with the clock
wires estimated on M5. Every port register is ungated, and the ungated
registers are clocked a little ahead of the gated ones, so that the inputs
meet hold against the mean clock arrival that their budgets count from. Each SRAM has a clock buffer of
its own beside its clock pin, fed two levels above the leaves, so it is
clocked a little before the mean register arrival. Both scan chains are
stitched again once the tree is built, leaf net by leaf net, because shift
paths between leaves need hold buffers for the skew and the derates between
them.

Each reset is asserted asynchronously and released through a two-stage
synchronizer. All other flip-flops use a synchronous reset, because ASAP7
scan flip-flops have no asynchronous reset. The synchronizer's output falls
at any time, so two flip-flops without a reset follow it, and only the second
drives synchronous resets and bus responses. Otherwise two registers of a
running domain could take the reset at different edges, and a handshake or
an ERROR response could be left half done. Both resets are synchronized into
both domains, and either reset clears both halves of every crossing. The
synchronized core reset reaches the partitions through two pipeline
registers in the spine and one inside each partition, and the readies rise
only after that last stage has released every partition.

Every flip-flop except the synchronizers' first stages and the reset
synchronizers' asynchronously reset second stages is scanned. Scan insertion
finds no scan flip-flop for those second stages, leaves them off the chains
and warns. Chains never mix clock domains. Each partition has two chains of
its own, declared in its RTL. The top's chain N runs from ``scan_in[N]``
through partition N's two chains, connected as the RTL connects them, and
then through a share of the top's core flip-flops to ``scan_out[N]``, so that
only the ``scan_out`` ports are rewired. The top's chains are stitched by
location after placement and again by clock leaf once the tree is built, as
the partition's are. Chain 8 holds the fabric domain. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the wrapper ``alp_clock_gate``, with the test
enable tied to ``scan_mode``.

7. Power grid
=============

Partitions have M1 and M2 followpin rails and M5 and M6 straps, and their
supply pins are their M6 straps. A macro grid on M5 reaches the SRAMs' M4
supply pins. The top has the same lower grid in the spine, M7 straps that drop
onto the partitions' M6 pins, and an M8 and M9 mesh. The M7 straps leave room
for the north slices' signal wires.

The static IR drop of 3% per rail is shared as 1.0% inside a partition and
2.0% from the top's pins to a partition's pins, because the drops of the two
levels add. Each SRAM counts 2.5 mW.

8. Timing budgets
=================

The specification's port budgets are held at the top level, counted from the
mean clock arrival at the port registers.

.. table:: Top-level port budgets (func)

   =============  =========  ==============================================
   Interface      Budget     Notes
   =============  =========  ==============================================
   ``quad_``      530 ps     each way, ``quad_ready`` included
   ``setup_``     590 ps     each way
   ``wave_``      645 ps     each way
   ``retire_``    470 ps     each way
   ``ahb_``       1.0 ns     each way, on ``fabric_clk``
   other ports    30%        of the clock's period, scan ports in shift too
   =============  =========  ==============================================

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.
Crossings and reset inputs are bounded by a ``set_max_delay`` of one core
period. Uncertainty is 35 ps for setup on ``core_clk``, 75 ps on
``fabric_clk`` and 8 ps for hold, with 5% on-chip variation.

Every partition port is registered inside the partition, except
``slice_ready``, and every top path between two partitions has registers at
both ends. The partition's port budgets follow from the top paths, and their
derivation is in the partition's constraint file.

The top keeps its port paths short in two places. The setup inputs reach only
the setup input buffer and its head register, the registered ready and a few
single-bit registers, among them the allocator's commit register. The
primitive queue, the open and pending bits and the written flags take each
commit a cycle later from that register, and the tracker holds the committed
slot for that cycle by its mask, so the slot never shows as free in between.
``wave_valid`` is the AND of the valid of slice 6, whose pins are nearest the
port, and a copy of ``core_up`` in a register of its own beside the port,
because the eight slices hold the same beats at all times (interface
specification, section 10.2).

9. Verification and sign-off
============================

The interface specification and the reference model in ``model/`` came
before the RTL. The slot lifetime is a memory ownership protocol with ordering
rules, so it is model-checked in Murphi at the smallest size where requests
collide. The top-level testbench is written from the specification, apart from
the RTL, and tests the partitions where they stand. Its workload run prints
``FIGURE wave_cycles``, the mean cycles per full wave in steady state, which
the specification holds to 18 or less.

Every run also prints ``FIGURE wave_issue_cycles``, the worst latency from a
wave's issue to its first attribute beat at the pins, which the specification
holds to 5 cycles or less. The issue cannot be seen at the ports, so the bench
places it two cycles before the wave's header first shows on ``wave_valid``,
the header's register and E5 being the only stages between them. Waves in
which ``wave_ready`` holds a beat between the header and the first attribute
beat are left out. A header that shows straight after another beat may have
queued in the slices, and its wave then gives a lower bound. ``make
bench-selftest`` runs the workload on a slice with one more attribute register
and passes only if the bench fails it on this latency alone.

Sign-off is the ``signoff`` command on ``signoff/alp_part.toml`` and then
``signoff/pessac_alp.toml``.

9.1 Flat timing
---------------

Sign-off times the top on the partition's timing views, so paths inside the
partitions and the partition's own clock tree are seen there only through
the views. The project therefore times both levels flat as well. ``make
flat-timing`` reads both final netlists in OpenSTA, links ``pessac_alp``,
reads the top's SPEF and then the partition's SPEF once under each of the
eight instances. Read in that order, the partition's SPEF joins every net
that crosses a partition's edge to the top's part of it. The slow corner takes the SS libraries and the
fast corner the FF libraries, and func and shift are timed apart, shift with
``scan_en`` and ``scan_mode`` held at 1 by case analysis. The flat design
is timed under the top's constraints with the partition's SRAM derates added.
Two more sessions at each corner and mode serve as references, as the
following table shows.

.. table:: Flat timing sessions

   =========  ==============================  ==========================  ==================
   Session    Netlists                        Parasitics                  Constraints
   =========  ==============================  ==========================  ==================
   flat       both levels                     top, and the partition's    top, with the
                                              under each instance         SRAM derates
   top        top, partitions by their views  top                         top
   part       partition alone                 partition                   partition
   =========  ==============================  ==========================  ==================

The port budgets count from the mean clock arrival at the level's own
registers, as in sign-off, so only the level's own standard-cell registers
are shown to the constraints while they are read. The partitions' registers,
the partition views and the SRAMs are left out of that mean.

The run fails when a session stops, crashes or times out, when a report
lacks a section or holds a line that is not read, or when more than eight
drivers with a load have no parasitics. Eight allows one net missing from the
partition's SPEF, which shows once in each instance, and every such driver is
named in the report. The run also fails when a register data pin that can
switch (one not held by case analysis) has no setup slack in any session,
because the session's slack then says nothing about that register. Case
analysis causes this in shift mode: OpenSTA disables an unconditional arc
while a conditional arc between the same pins is enabled, and the enabled
CLK to GCLK arc of an ASAP7 clock gate with its test enable at 1 carries
only the falling edge. Negative slack does not fail the run. The table in
``build/flat/flat_timing.rpt`` states met or missed for each corner and mode,
gives each path group's worst and total negative slack beside the top
session's, and compares every endpoint inside each instance with the same
endpoint of the partition alone. That comparison shows where hold inside a
partition is worse than in the partition alone, which the partition's hold
margin in its clock tree stage must cover. Flat timing is met when no path
group has negative setup or hold slack at either corner in either mode.

The partition's hold sign-off relies on its minimum input budgets, so each
flat session also measures what the top delivers at those pins. Every
``set_input_delay -min`` in the partition's SDC with a value above 0 is
read from the text, and a line that can't be read fails the session. In
each copy the reference is the register whose rising clock arrival lies
nearest the mean of the copy's own registers, as ``at_mean_arrival`` chooses
in the partition alone, and its early clock arrival is the zero of the
count. The arrival is the earliest over both edges at the copy's pins that
match the budget's ports, and the margin is the arrival less the budget.
OpenSTA keeps no arrival on a hierarchical pin, so the arrival is read at
the leaf loads of the pin's net inside the copy. The margin is therefore
optimistic by the delay of the partition's own wire from the pin to that
load. A negative margin at the fast corner fails the run, as does a budget
without a timed arrival in any copy. Margins at the slow corner are only
reported.
