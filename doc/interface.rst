=====================================
Pessac-ALP interface specification
=====================================

Pessac-ALP packs 2x2 quads from the rasterizer into 32-lane waves. Each new
primitive's barycentric planes and vertex attributes are written into one of
64 slots. Each wave's attribute words are gathered from the slots to the lanes
of every quad that uses them, and perspective-correct barycentrics are
evaluated for every quad. The block runs on ``core_clk`` (850 MHz) with an
AHB-Lite register slave on ``fabric_clk`` (400 MHz, asynchronous to
``core_clk``).

This document is complete enough to verify the block from its ports. It
covers the top level ``pessac_alp`` (sections 1 to 9) and the ports of the
hardened partition ``alp_part`` (section 10).

1. Conventions
==============

Every stream interface is valid/ready. A transfer takes place at a rising edge
of ``core_clk`` at which both valid and ready are high. A valid must not fall,
and the data with it must not change, until the transfer has taken place.
Every ready of the block is driven from a register and depends on no input in
the same cycle.

Numbers are FP32 (IEEE 754 binary32) unless stated. A word is 128 bits and
holds four FP32 values, element 0 in bits 31:0.

The package ``alp_pkg`` holds the constants below. They are constants, not
parameters, because the hardened partition is instantiated without overrides.

.. table:: Package constants
   :name: package-constants

   ======================  =====  ==============================================
   Constant                Value  Meaning
   ======================  =====  ==============================================
   ``EVAL_INTERVAL``       12     least cycles between two quads at an evaluator
   ``SLICE_DEPTH``         12     beats a slice holds, output register included
   ``WRITE_DEPTH``         12     words a partition's write buffer holds
   ``WAVE_IDS``            16     wave identifiers, so waves in flight
   ``SLOTS``               64     slots, eight in each of the eight banks
   ======================  =====  ==============================================

2. Ports
========

The ports are grouped by interface. Widths are in bits. Directions are seen
from the block.

.. table:: Top-level ports

   ====================  =====  ===  ============  ===========================================
   Port                  Width  Dir  Clock         Function
   ====================  =====  ===  ============  ===========================================
   ``core_clk``          1      in   \-            core clock, 850 MHz
   ``fabric_clk``        1      in   \-            register clock, 400 MHz
   ``core_rst_n``        1      in   async         core reset, active low
   ``fabric_rst_n``      1      in   async         register reset, active low
   ``quad_valid``        1      in   core          quad stream valid
   ``quad_ready``        1      out  core          quad stream ready
   ``quad_data``         64     in   core          quad position, section 3
   ``quad_coverage``     4      in   core          covered pixels of the quad
   ``quad_first``        1      in   core          first quad of a primitive
   ``quad_last``         1      in   core          last quad of a primitive
   ``setup_valid``       1      in   core          setup stream valid
   ``setup_ready``       1      out  core          setup stream ready
   ``setup_data``        256    in   core          two word lanes, section 4
   ``setup_lanes``       2      in   core          lane holds a word, one bit a lane
   ``setup_first``       1      in   core          a primitive's word 0 is in this beat
   ``setup_first_lane``  1      in   core          lane of that word 0
   ``setup_attrs``       4      in   core          attribute count of that primitive
   ``wave_valid``        1      out  core          wave beat valid
   ``wave_ready``        1      in   core          wave beat ready
   ``wave_data``         1024   out  core          eight quad slices, section 6
   ``wave_id``           4      out  core          wave identifier of the beat
   ``wave_kind``         2      out  core          beat kind, section 6
   ``retire_valid``      1      in   core          retire valid
   ``retire_ready``      1      out  core          retire ready
   ``retire_wave``       4      in   core          identifier of the retired wave
   ``ahb_hsel``          1      in   fabric        AHB-Lite slave select
   ``ahb_haddr``         12     in   fabric        byte address
   ``ahb_htrans``        2      in   fabric        transfer type
   ``ahb_hwrite``        1      in   fabric        write
   ``ahb_hsize``         3      in   fabric        transfer size
   ``ahb_hwdata``        32     in   fabric        write data
   ``ahb_hready``        1      in   fabric        bus ready
   ``ahb_hreadyout``     1      out  fabric        slave ready
   ``ahb_hresp``         1      out  fabric        1 for ERROR
   ``ahb_hrdata``        32     out  fabric        read data
   ``scan_en``           1      in   \-            scan shift enable, 0 in function
   ``scan_mode``         1      in   \-            scan test mode, 0 in function
   ``scan_in``           9      in   \-            scan chain inputs
   ``scan_out``          9      out  \-            scan chain outputs
   ====================  =====  ===  ============  ===========================================

Scan chains 0 to 7 are on ``core_clk`` and chain 8 is on ``fabric_clk``. They
are stitched in the layout, so in the RTL ``scan_out`` is 0.

3. Quad stream
==============

Each quad is a 2x2 block of pixels. ``quad_data`` holds the centre of its
upper-left pixel, x in bits 31:0 and y in bits 63:32, both FP32. Pixels are
numbered as follows, and bit P of ``quad_coverage`` is set when pixel P is
covered.

.. table:: Pixel numbering

   =====  ===============  ===============
   Pixel  x                y
   =====  ===============  ===============
   0      x                y
   1      x + 1            y
   2      x                y + 1
   3      x + 1            y + 1
   =====  ===============  ===============

Quads arrive in primitive order. ``quad_first`` marks the first quad of the
next primitive in setup order, the primitive whose word 0 is the next one on
the setup stream. ``quad_last`` marks the last quad of the current primitive.
A primitive with one quad has both bits set on it. Every primitive has at
least one quad.

The block holds ``quad_ready`` low while the next quad is a first quad and its
primitive has no slot yet, so the quad stream may run ahead of the setup
stream or behind it. It also holds ``quad_ready`` low while two closed waves
wait for their issue, and takes at most one quad every other cycle while one
waits. A quad without ``quad_first`` while no primitive is open
(after reset, or after a last quad) is accepted and discarded. Because
``quad_ready`` comes from a register, such a quad may wait until the next
primitive has a slot before it is accepted.

4. Setup stream
===============

The setup stream carries each primitive's slot words. A primitive with A
attributes (0 to 8) has 3 + 3A words in the order below.

.. table:: Slot layout

   ==========  ============================================================
   Word        Content
   ==========  ============================================================
   0           plane of b0/w, elements (a, b, c, unused)
   1           plane of b1/w, elements (a, b, c, unused)
   2           plane of 1/w, elements (a, b, c, unused)
   3 + 3A + V  attribute A at vertex V, a vec4 (A from 0 to 7, V from 0 to 2)
   27 to 31    not written
   ==========  ============================================================

Each plane gives its value at pixel centre (x, y) as a*x + b*y + c.

A beat carries two word lanes, lane 0 in ``setup_data[127:0]`` and lane 1 in
``setup_data[255:128]``. Bit L of ``setup_lanes`` is set when lane L holds a
word. The words of the stream are the valid lanes of each beat, lane 0 first,
and a primitive's words follow each other without a gap in this stream, so a
primitive may start in either lane and end in either lane. A beat with no lane
set is accepted and ignored.

``setup_first`` is set on the beat that holds a primitive's word 0,
``setup_first_lane`` gives its lane, and ``setup_attrs`` gives its attribute
count. The source must not place two word 0s in one beat. Counts of 9 to 15
are taken as 8.

A primitive ends with its last word. A word 0 that arrives before the
previous primitive's last word ends that primitive early. Its missing words
are not written, and they read as the slot's earlier contents, which are
unknown after power-up. A primitive
that has not ended holds back the issue of its wave, so the source must
complete or end every primitive. A word that belongs to no primitive is
accepted and discarded.

In steady state ``setup_ready`` stays high, so a beat can be taken every cycle.
It falls when no slot can be allocated for a new primitive, and when a
partition's write buffer has no room for the beat's words.

5. Slots and wave forming
=========================

5.1 Allocation
--------------

A slot is allocated when a primitive's word 0 is accepted. The allowed banks
are the banks with a free slot that neither the forming wave nor any
allocated primitive whose first quad has not yet been packed uses. When there
is no such bank, every bank with a free slot that the forming wave does not
use is allowed. With no slot to take, the beat waits.

Among the allowed banks the allocator takes a bank that no closed wave has
still to read, where one exists. A closed wave has still to read its banks
from its close until its last read, and a word written into one of them waits
behind those reads and holds back the issue of its own wave (section 8).
Within the banks left it takes the one whose write buffer is emptiest, and
the lowest bank number on a tie, and in that bank the lowest free slot.

A slot that becomes free in a cycle can be allocated in that same cycle. A
retire taken at a ``core_clk`` edge frees its slots for a word 0 taken from the
second edge after it.

A word 0 is accepted only when a slot can be allocated for it in the same
cycle, so every free slot can hold a primitive that waits for its first quad,
and the setup stream can run ahead of the quad stream by as many primitives
as there are free slots.

5.2 Wave forming
----------------

The packer places each accepted quad at the next quad position of the forming
wave. Quad position N covers lanes 4N to 4N+3. Each primitive in a wave gets a
primitive index (0 to 7) in the order of its first quad in the wave, and every
lane of a quad carries its primitive's index.

The forming wave closes at the first of these events.

.. table:: Wave close events

   ======================  ==============================================================
   Event                   Outcome
   ======================  ==============================================================
   eighth quad packed      the wave closes with that quad
   bank conflict           a quad whose primitive is not yet in the wave uses a bank that
                           another primitive of the wave uses, so the wave closes without
                           it and the quad starts the next wave
   idle timeout            no quad has been packed for the ``IDLE_TIMEOUT`` that was in
                           force when the last quad was packed, and the wave holds at least
                           one quad
   flush                   a write of 1 to bit 0 of ``FLUSH`` while the wave holds a quad
   ======================  ==============================================================

A wave therefore reads each bank at most once for each word. At its close a
wave takes the lowest free wave identifier. With all 16 identifiers in flight
the packer waits, and ``quad_ready`` falls once two quads are waiting. The
positions of a wave beyond its last quad are unused.

5.3 Slot lifetime
-----------------

Each slot has an open bit, set at allocation and cleared when the primitive's
last quad is packed. A slot is freed in the first cycle in which all of these
hold.

* Its open bit is clear.
* No quad of the forming wave uses it.
* No wave in flight uses it. A wave is in flight from its close until its
  retire.

A close and a retire in the same cycle both take effect before this test. The
closing wave's slots are held by the new wave from that cycle on, and the
retired wave's references are gone.

A retire takes effect in the cycle after its transfer, ahead of a close in
that cycle. A retire whose identifier is not in flight is ignored and counted
in ``RETIRES_IGNORED``. A wave must be retired only after its last beat has
been taken. A wave retired earlier frees its identifier and slots at once, and
the beats of that wave and of later waves are then undefined.

5.4 Timing at the ports
-----------------------

Sections 5.1 to 5.3 state their rules on internal events. The table below
gives the ``core_clk`` edge of each event, counted from the edge N of the
port transfer that causes it, when no quad, beat or close waits.

.. table:: Event timing from the ports

   ================  ==============================================================
   Transfer at N     Outcome
   ================  ==============================================================
   quad              packed at N + 1
   eighth quad       the wave closes at N + 2
   conflicting quad  the wave closes at N + 1, and the quad is packed into the next
                     wave at N + 2
   last quad         the wave closes on the idle timeout at N + T + 2, where T is the
                     ``IDLE_TIMEOUT`` in force when the quad was packed
   ``FLUSH`` write   the wave closes at the fourth or fifth ``core_clk`` edge after
                     the first ``fabric_clk`` edge of the write's data phase, and,
                     at the rated clock frequencies, before that data phase ends
   retire            takes effect at N + 1
   word 0            sees the forming wave, the primitives waiting for their first
                     quad and the closed waves' reads as they stand after edge N - 1
   setup word        counts in its write buffer's fill, in the allocator's choice of
                     the emptiest buffer, for a word 0 taken from N + 3 to W + 1,
                     where W is the edge at which the word is written into its bank
   ================  ==============================================================

6. Wave stream
==============

``wave_data`` holds eight slices of 128 bits. Slice N is in bits
128N+127 to 128N and holds quad position N, lanes 4N to 4N+3. Every beat
carries its wave identifier in ``wave_id`` and its kind in ``wave_kind``.

.. table:: Beat kinds

   =============  ==============  ===========================================
   ``wave_kind``  Beat            Per wave
   =============  ==============  ===========================================
   0              header          one, first
   1              attribute       3 x the largest attribute count in the wave
   2              barycentric     two, the last beats of the wave
   3              not used        \-
   =============  ==============  ===========================================

A wave's beats leave in the order header, attribute beats in word order
(words 3 upwards), then barycentric beat 0 and 1. The barycentric beats of a
wave may follow beats of the next wave. The attribute and header beats of
different waves never interleave.

A slice of a header beat holds the following fields. The other bits are 0. A
slice at an unused quad position is all 0.

.. table:: Header slice

   ========  ==========================================================
   Bits      Field
   ========  ==========================================================
   63:0      ``quad_data`` of the quad
   67:64     ``quad_coverage`` of the quad
   68        1 when the position holds a quad
   71:69     primitive index of the quad's lanes
   77:72     slot of the primitive (bank in bits 77:75)
   81:78     attribute count of the primitive
   ========  ==========================================================

In an attribute beat for word K, a slice holds word K of its quad's
primitive, or 0 when the primitive has fewer than K + 1 words or the position
is unused.

Barycentric beat 0 holds pixels 0 and 1 of the slice's quad and beat 1 holds
pixels 2 and 3. For pixel P of the beat the first pixel's b0 is in bits 31:0
and b1 in bits 63:32, and the second pixel's b0 is in bits 95:64 and b1 in
bits 127:96. A slice at an unused position is 0.

The first attribute beat of a wave reaches the pins at most 5 cycles after
the wave is issued to the gather. The issue is the cycle of the wave's first
read. Once ``wave_valid`` is high, the beat stays
on the pins until it is taken.

7. Barycentric evaluation
=========================

Each quad's barycentrics are computed exactly as below, so that a model gives
the same bits. For the planes P0 (b0/w), P1 (b1/w) and P2 (1/w), with
elements a, b and c, and the quad's x and y:

.. code-block:: none

   e0 = add(add(mul(a, x), mul(b, y)), c)      pixel 0
   e1 = add(e0, a)                             pixel 1
   e2 = add(e0, b)                             pixel 2
   e3 = add(e1, b)                             pixel 3

For each pixel, with its values p0, p1 and p2 of the three planes:

.. code-block:: none

   r  = recip(p2)
   b0 = mul(p0, r)
   b1 = mul(p1, r)

The operations follow IEEE 754 binary32 with rounding to nearest, ties to
even, and these exceptions.

* A subnormal operand is taken as a zero of its sign, and a subnormal result
  is returned as a zero of its sign.
* A result too large for the format is an infinity of its sign.
* ``add`` of two zeros of opposite sign, or an exact zero sum, is +0. The sum
  of two negative zeros is -0.
* A result whose magnitude, rounded as if the exponent range were unbounded,
  is below 2\ :sup:`-126` is returned as a zero of its sign.
* ``mul`` gives a zero of the XOR of the signs when an operand is zero, also
  when the other operand is an infinity or a NaN. An infinity times a nonzero
  value is an infinity of the XOR of the signs.
* ``recip(q)`` is 1/q correctly rounded. ``recip`` of a zero is an infinity of
  its sign.
* Every NaN result is 0x7FC0_0000.
* Plane and position operands with an exponent field of 255 (infinities and
  NaN) are outside the contract, and their results are unspecified. Infinities
  and NaNs that arise inside the evaluation follow the rules above.

Every pixel is evaluated, covered or not, so that helper lanes have values.

8. Throughput and latency
=========================

Words move into the slot banks through one write buffer in each partition,
which takes up to two words a cycle and writes one a cycle into its bank when
the bank is not being read. A wave is issued to the gather only when all of
these hold.

* The primitive of every slot of the wave has ended, and every word sent for
  it has reached its bank.
* At least ``EVAL_INTERVAL`` cycles have passed since the last issue.
* The slices have room for the wave's header and barycentric beats, and for
  its first attribute beat when it has one. Each later attribute read waits
  for room for its own beat.
* The previous wave's reads are done.

A wave reads word K of all its primitives in one cycle, attribute words first
and the three plane words last, in three consecutive cycles. The first plane
read waits until ``EVAL_INTERVAL`` cycles after the last wave's first plane
read.

A wave's words are written while the wave before it is read. A word whose bank
is being read waits, and its wave is then issued late by as many cycles. The
allocation order of section 5.1 keeps new primitives out of the banks that
closed waves have still to read, so in the stream below every wave is issued
the same number of cycles after its close.

One full wave every 18 cycles is sustained for a stream of primitives with
two vec4 attributes and two quads each, four primitives to a wave, when each
wave is retired within 128 cycles of its last beat and ``wave_ready`` stays
high. A wave holds its slots from its first setup beat until its retire, so
the 64 slots carry at most 16 waves of four primitives, and at one wave per 18
cycles the time from a wave's first setup beat to its retire must stay under
16 x 18 = 288 cycles. The margin is smaller than that count suggests, because
free slots collect in the banks that the forming wave uses. The rate is taken
as the mean time between the issues of 32 consecutive full waves, in the worst
such window of the steady state, so that a late issue counts. By that measure
the design sustains 18.00 cycles a wave for every fixed retire delay up to 200
cycles, and the stated 128 cycles keep a margin below that.

9. Registers
============

The registers are reached over AHB-Lite at ``ahb_haddr``. Only word accesses
(``ahb_hsize`` of 2) at word addresses are served. Any other access, an
address that is not in the map, and a write to a read-only register end with
a two-cycle ERROR response. Registers in the fabric domain answer with no
wait state. Registers in the core domain cross by handshake and add wait
states.

.. table:: Register map

   =======  ===================  ======  ======  ============  ===================================================
   Offset   Name                 Access  Domain  Reset         Function
   =======  ===================  ======  ======  ============  ===================================================
   0x000    ``ID``               RO      fabric  0x414C_5001   block identifier
   0x004    ``CONFIG``           RW      fabric  0x0000_0040   bits 15:0 ``IDLE_TIMEOUT`` in core cycles, 0 taken as 1, bits 31:16 read as 0
   0x008    ``FLUSH``            WO      core    \-            bit 0 written as 1 closes the forming wave, reads 0
   0x00C    ``SCRATCH``          RW      fabric  0x0000_0000   free for software
   0x010    ``STATUS``           RO      core    \-            bits 4:0 waves in flight, 14:8 free slots, 19:16 quads in the forming wave
   0x014    ``WAVES``            RO      core    0             waves closed
   0x018    ``QUADS``            RO      core    0             quads packed
   0x01C    ``PRIMS``            RO      core    0             primitives allocated
   0x020    ``RETIRES_IGNORED``  RO      core    0             retires for an identifier not in flight
   0x024    ``CLOSE_CONFLICT``   RO      core    0             waves closed on a bank conflict
   0x028    ``CLOSE_TIMEOUT``    RO      core    0             waves closed by the idle timeout
   0x02C    ``CLOSE_FLUSH``      RO      core    0             waves closed by a flush
   =======  ===================  ======  ======  ============  ===================================================

Counters are 32 bits and wrap. The core sees ``CONFIG`` through a
synchronizing handshake within 32 core cycles of the write at the rated clock
frequencies.

9.1 Resets
----------

Each reset is asserted asynchronously and released synchronously in both
domains. Each synchronizer is followed by two flip-flops without a reset, and
only the second drives the domain's synchronous resets and its bus responses,
so every register of a domain enters reset at the same edge. No port accepts
a transfer while the logic behind it is in reset.

.. table:: Reset outcomes

   =============================  ================================================================
   Event                          Outcome
   =============================  ================================================================
   ``core_rst_n`` low             From the third ``core_clk`` edge with the reset low, every ready
                                  and ``wave_valid`` are low, and ``wave_id`` and ``wave_kind``
                                  are 0 from the sixth edge. All slots are freed, the banks
                                  keeping their words, and all waves, beats, counters and the
                                  core's copy of ``CONFIG`` are cleared. Fabric registers keep
                                  their values.
   ``core_rst_n`` rises           The readies rise within 10 ``core_clk`` cycles, after every
                                  partition has left reset. The core takes ``CONFIG`` from the
                                  fabric registers again.
   core access during core reset  An AHB access to a core register that starts while the core is
                                  in reset, or that has not ended 5 ``fabric_clk`` cycles after
                                  ``core_rst_n`` falls, ends with ERROR. One that ends before then
                                  may end with OKAY, and its read data is then from before the
                                  reset. An access whose address phase is sampled before the fifth
                                  ``fabric_clk`` edge after the fourth ``core_clk`` edge after
                                  ``core_rst_n`` rises also ends with ERROR.
   ``fabric_rst_n`` low           From the third ``fabric_clk`` edge with the reset low, fabric
                                  registers return to their reset values, ``ahb_hreadyout``
                                  is low and no transfer is accepted. The core's copy of
                                  ``CONFIG`` returns to the reset value. Core traffic continues.
   ``fabric_rst_n`` rises         ``ahb_hreadyout`` rises within 6 ``fabric_clk`` cycles, and the
                                  slave then takes an address phase. A core access that was
                                  pending at the fabric reset is abandoned in both domains.
   =============================  ================================================================

Each reset must stay low for at least three edges of its own clock.

``ahb_hreadyout`` is held low during the fabric reset and its synchronizer,
so that an address phase presented in the first cycle after the reset waits
for the slave, as ``ahb_hready`` is low. On a bus with other slaves the
interconnect must keep Pessac-ALP's ``ahb_hsel`` low until ``ahb_hreadyout``
is high.

10. Partition ports
===================

``alp_part`` holds bank N, quad position N and slice N of every wave. Every
port is registered inside the partition, except ``slice_ready``. The top
decodes every enable for a partition, so the partition has no identity pins.

Times below count from edge t0, at which the top's gather registers (E0) take
a wave's read command for word K. The edges are named after the registers
that they load.

.. table:: Partition ports

   ==================  =====  ===  ======================================================================
   Port                Width  Dir  Function
   ==================  =====  ===  ======================================================================
   ``core_clk``        1      in   core clock
   ``rst_n``           1      in   synchronous reset, active low, from the top's reset pipeline
   ``wr_data``         256    in   two words, lane 0 in bits 127:0
   ``wr_en``           2      in   lane L writes into this partition's bank
   ``wr_slot``         6      in   slot in the bank, bits 2:0 for lane 0 and 5:3 for lane 1
   ``wr_word``         10     in   word in the slot, bits 4:0 for lane 0 and 9:5 for lane 1
   ``wr_last``         2      in   lane L holds its primitive's last word
   ``wr_done``         1      out  a word reached the bank (one credit returned)
   ``wr_done_slot``    3      out  its slot
   ``wr_done_last``    1      out  it was its primitive's last word
   ``rd_valid``        1      in   read command, loaded at t1 (E1), address sampled at t2 (E2)
   ``rd_slot``         3      in   slot in the bank
   ``rd_word``         5      in   word in the slot
   ``bank_data``       128    out  word read, from E3, loaded at t3
   ``xbar_data``       128    in   crossbar word for this slice, loaded at t4 (E4)
   ``xbar_valid``      1      in   a beat for this slice
   ``xbar_plane``      1      in   the beat is a plane word for the evaluator, else an attribute beat
   ``xbar_index``      2      in   plane number (0 to 2) of a plane word
   ``hdr_valid``       1      in   a wave header for this slice, loaded at t1 of the wave's issue (its first read)
   ``hdr_wave``        4      in   wave identifier
   ``hdr_used``        1      in   the position holds a quad
   ``hdr_position``    64     in   ``quad_data`` of the quad
   ``hdr_coverage``    4      in   coverage of the quad
   ``hdr_prim``        3      in   primitive index of the quad's lanes
   ``hdr_slot``        6      in   slot of the primitive
   ``hdr_attrs``       4      in   attribute count of the primitive
   ``slice_valid``     1      out  E5 holds a beat
   ``slice_data``      128    out  E5 beat
   ``slice_wave``      4      out  wave identifier of the beat
   ``slice_kind``      2      out  kind of the beat
   ``slice_ready``     1      in   ``wave_ready``, unregistered; E5 holds while it is low
   ``scan_en``         1      in   scan shift enable
   ``scan_mode``       1      in   scan test mode, the clock gates' test enable
   ``scan_in``         2      in   scan chain inputs
   ``scan_out``        2      out  scan chain outputs, 0 in the RTL
   ==================  =====  ===  ======================================================================

10.1 Bank
---------

The bank is two ``fakeram_256x64`` memories addressed together at
{slot, word}, one holding bits 63:0 and the other bits 127:64. A read command
in E1 reads the bank at t2, and the word is in E3 at t3. When E1 holds no read,
the write buffer writes its oldest word into the bank and returns a credit on
``wr_done`` with the word's slot and last flag. Reads therefore take priority,
and words are written in the order that they arrived. The write buffer holds
``WRITE_DEPTH`` words, and the top never sends more words than it holds
credits for. A read of a word that is still in the write buffer returns the
bank's old contents; the top prevents it by issuing a wave only after every
slot in it is complete.

10.2 Slice
----------

On ``hdr_valid`` the slice queues a header beat (section 6) and keeps the wave
identifier for the attribute beats that follow. Each attribute beat from
``xbar_data`` is queued with that identifier and kind 1. Plane words go to the
evaluator, which gives barycentric beats 0 and 1 in two consecutive cycles a
fixed time after plane 2, with the identifier of their own header. When a
header or attribute beat and a barycentric beat arrive in the same cycle, the
header or attribute beat is queued first. The queue's oldest beat is in E5,
which drives ``slice_valid`` and the slice outputs, and E5 takes the next beat
only at an edge where ``slice_ready`` is high or E5 is empty. The slice holds
``SLICE_DEPTH`` beats, E5 included, and the top keeps the count.

Every partition receives the same events in the same cycles, so the eight
slices hold beats of the same wave and kind at all times. The top therefore
drives ``wave_valid`` from the valid of slice 6 alone, whose pins are nearest
the ``wave_valid`` port, and takes ``wave_id`` and ``wave_kind`` from slice 0.
An AND of the eight valids would have to gather outputs from the whole length
of the spine before the port. Simulation asserts that the eight slices agree
in valid, identifier and kind.

The top drives the crossbar and header ports so that every slice gets a
header at every issue, an attribute beat (0 where there is no word) at every
attribute read, and all three plane words at every wave. A slice at an unused
position gets zero planes and returns zero barycentrics.
