=============================
Pessac-ALP integration notes
=============================

Pessac-ALP is delivered as a hardened top level, ``pessac_alp``, that holds
eight instances of the hardened partition ``alp_part``. These notes give what
a chip integrator needs beyond the interface specification.

1. Clocks and resets
====================

The block takes two clocks at its west edge. Both resets are asynchronous
inputs and are synchronized inside the block.

.. table:: Clock and reset pins

   ================  ===========  ===================================================
   Pin               Frequency    Notes
   ================  ===========  ===================================================
   ``core_clk``      850 MHz      every stream interface, 100 MHz in scan shift
   ``fabric_clk``    400 MHz      AHB-Lite only, asynchronous to ``core_clk``
   ``core_rst_n``    \-           asynchronous assert, released inside the block
   ``fabric_rst_n``  \-           asynchronous assert, released inside the block
   ================  ===========  ===================================================

Either reset may be applied alone. The interface specification gives what each
does to the other domain, and the readies are low until the block has left
reset.

2. AHB-Lite
===========

The slave holds ``ahb_hreadyout`` low during its own reset and for up to six
``fabric_clk`` cycles after ``fabric_rst_n`` rises. An interconnect with other
slaves must keep ``ahb_hsel`` low for Pessac-ALP until ``ahb_hreadyout`` is
high, because an address phase sampled while the slave is still in reset would
otherwise be lost. Accesses to core registers take wait states for the
handshake between the clock domains.

3. Streams
==========

The quad and setup streams are independent. The quad stream may run ahead of
the setup stream, because a first quad waits until its primitive has a slot.
The rasterizer must not make ``quad_valid`` wait for ``setup_ready`` or the
reverse, beyond the order of primitives, or the two streams can wait on each
other.

The consumer must retire each wave only after it has taken the wave's last
beat. The throughput of one wave every 18 cycles holds while every wave is
retired within 128 cycles of its last beat.

4. Scan
=======

The block has nine scan chains. Chains 0 to 7 are on ``core_clk`` and chain 8
on ``fabric_clk``, and no chain mixes the two. ``scan_en`` and ``scan_mode``
are held at 0 in function. In shift both clocks run at 100 MHz, ``scan_mode``
bypasses the reset synchronizers and opens every clock gate.

5. Floorplan and pins
=====================

The plan gives the outline, the pin edges and the monitor keep-out. The north
edge holds the quad and setup inputs, the south edge the wave and retire
ports, and the west edge AHB-Lite, clocks, resets and scan. The east edge has
no pins. West pins lie in the band of the spine that the base and the reduced
outline share, so they do not move when the outline changes.

The keep-out of about 10 x 10 um in the spine is left free of cells and of M1
to M4 for the shader engine's process and thermal monitor. M8 and M9 carry
power only.

6. Hand-off views
=================

Each level is handed off as one folder, written from its routed stage
outputs by ``make part-handoff`` into ``build/handoff/base/alp_part`` and by
``make top-handoff`` into ``build/handoff/base/pessac_alp``. The folder's
outline name (``base``) is the variable ``HANDOFF_OUTLINE``, and each input
database, SPEF and GDS has a variable of its own, so that the reduced outline
is handed off by the same targets: ``make part-handoff-reduced`` and
``make top-handoff-reduced`` write ``build/handoff/reduced/``. A README in
each folder names the inputs that it was written from.

The files of a level are listed below, where DESIGN is ``alp_part`` or
``pessac_alp``.

.. table:: Hand-off files

   ===========================  ===============  ========================================================
   File                         Corner or mode   Content
   ===========================  ===============  ========================================================
   ``DESIGN.odb``               \-               routed OpenROAD database
   ``DESIGN.gds``               \-               layout, cell layouts merged
   ``DESIGN.lef``               \-               abstract, with every layer that the layout uses blocked
   ``DESIGN_CORNER.lib``        slow, typ, fast  timing model
   ``alp_part_CORNER.arrival``  slow, typ, fast  mean ``core_clk`` arrival at the partition's registers
   ``DESIGN.v``                 \-               netlist without fill, taps and antenna diodes
   ``DESIGN.spef``              \-               parasitics of the routed layout
   ``DESIGN_CORNER.spef``       slow, typ, fast  link to ``DESIGN.spef``
   ``DESIGN_MODE.sdc``          func, shift      constraints of the mode
   ``DESIGN.pins``              \-               signal pin table
   ===========================  ===============  ========================================================

The kit has no layout for ``fakeram_256x64``, so each GDS holds it as an
empty cell.

6.1 Corners and parasitics
--------------------------

The corners are those of the kit's NLDM libraries. ``fakeram_256x64`` has a
typical view only, which is read at every corner.

.. table:: Corners

   ======  =================  =========================================
   Corner  Standard cells     Use
   ======  =================  =========================================
   slow    SS, LVT RVT SLVT   setup
   typ     TT, LVT RVT SLVT   abstract and typical timing
   fast    FF, LVT RVT SLVT   hold
   ======  =================  =========================================

ASAP7 has a single OpenRCX rule set with one process corner, and the flow
extracts each level once. The three SPEF names therefore give the same
parasitics, and slow and fast timing with them uses the typical
interconnect. No scaling is applied.

6.2 Timing models
-----------------

Each timing model is written by ``write_timing_model`` in an openroad
session that holds its corner alone, because with several corners loaded the
fast model takes the slow clock-to-output and hides hold misses. The SDC is
read without ``set_driving_cell``, since the model would otherwise count the
input driver into every arc. Both levels' models are written in function
mode at the 1176 ps ``core_clk`` period.

The partition's SDC leaves ``scan_en`` and ``scan_mode`` free in this mode,
and the top's holds both at 0. The scan ports have timing arcs in both
models. The top's model times the eight partitions by the partition model of
the same corner, from the partition folder of the same outline.

6.3 Constraints
---------------

Each mode's SDC is the committed constraint file read in that mode as
sign-off reads it, and written again by ``write_sdc``. Clocks are propagated,
the routed parasitics are loaded and all three corners are present, so every
port budget refers by ``-reference_pin`` to the register whose clock arrival
lies nearest the mean at every corner. The files name instance pins of the
handed-off netlist and hold for that netlist only.

6.4 Pins
--------

The pin table has one row for each signal pin. Supply pins are given by the
abstract. Its columns are listed below.

.. table:: Pin table columns

   =========  ==============================================================
   Column     Content
   =========  ==============================================================
   name       port name
   direction  input, output or inout
   layer      metal layer of the pin shape
   x, y       lower-left corner of the shape, um
   width      shape width, um
   height     shape height, um
   edge       die edge that the shape touches: N, S, E or W
   =========  ==============================================================

The base outline's pins lie as given below.

.. table:: Pins of the base outline

   ==============  ====  =====  ==========  ==========================
   Level           Edge  Pins   Layers      Shape (um)
   ==============  ====  =====  ==========  ==========================
   ``alp_part``    S     781    M5          0.024 x 0.192
   ``pessac_alp``  N     338    M7          0.032 x 0.300
   ``pessac_alp``  S     1038   M5, M7      0.024 x 0.300, 0.032 x 0.300
   ``pessac_alp``  W     110    M4, M6      0.300 x 0.024, 0.300 x 0.032
   ==============  ====  =====  ==========  ==========================

Every partition pin lies on the partition's own south edge, which faces the
spine in both rows, because the north row is placed R0 and the south row MX.
``make part-pins`` and ``make top-pins`` compare each level's pins in the
reduced outline with those of the base. A partition pin must keep its exact
location, layer and shape. A top pin on the west, south or east edge must do
the same, and a north pin must keep its x position, layer, shape and order
along the edge and lie on the reduced die's north edge.

7. Power hook-up
================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (the
kit's slow corner is 0.63 V, its fast corner 0.77 V). Chip
integration connects it on M9.

.. table:: Supply layers

   ==============  =====  ======================================================
   Level           Layer  Shapes
   ==============  =====  ======================================================
   ``pessac_alp``  M9     supply pins: straps 1.6 um wide, 21.6 um pitch, first
                          at 5.4 um, ``VDD`` and ``VSS`` alternating, 1.6 um apart
   ``pessac_alp``  M8     mesh under M9, same width, pitch and offset
   ``pessac_alp``  M7     straps 0.544 um wide, 10.8 um pitch, in pairs, which
                          drop onto the partitions' M6 pins
   ``alp_part``    M6     supply pins: straps 0.288 um wide at 5.4 um pitch
   ==============  =====  ======================================================

The top joins M6 to M7 and M8 to M9 with cut pitches of 78 nm and 114 nm,
because the kit's default via arrays break its via spacing rules there.
The chip's bumps or its own grid should reach every M9 strap: the drop
figures below feed the top at all its M9 straps, which is how the sign-off
command reads a block without named sources.

The static IR drop of 3% per rail is shared as 1.0% inside a partition and
2.0% from the top's M9 pins to a partition's M6 pins. The partition's drop
was 0.29% on ``VDD`` and 0.27% on ``VSS`` at its sign-off (layout
``final-08acdc7c3e7a``). A chip grid that feeds the top through fewer
points adds its own drop to these shares.

8. Estimates
============

These figures rest on models that the kit gives only in part, and are
estimates:

- Every SRAM timing: ``fakeram_256x64`` has only a typical Liberty view. The
  constraints derate its cell delays by 10% both ways at every corner, and
  the slow and fast timing of every path into or out of an SRAM, the
  partition's timing models and the top's hold and setup on them rest on
  that derated typical view.
- SRAM power: 2.5 mW each, the specification's figure, in every power and IR
  drop figure.
- SRAM layout: the GDS holds each SRAM as an empty cell, so neither the
  layout checks nor the extraction see inside it.
- Parasitics: the kit has one extraction rule set, so the slow and fast
  corners use typical interconnect (section 6.1).
