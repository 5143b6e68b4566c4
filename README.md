# Pessac-ALP

Pessac-ALP is the barycentric and attribute-fetch lane packer of a shader
engine, built in the ASAP7 kit at 850 MHz. It packs 2x2 quads from the
rasterizer into 32-lane waves, keeps each primitive's barycentric planes and
vertex attributes in one of 64 slots, gathers those words to every quad that
uses them through an 8x8 crossbar of 128 bits, and evaluates
perspective-correct barycentrics for every quad in FP32. The top level
`pessac_alp` holds the spine logic and eight instances of one hardened
partition, `alp_part`, each with one bank of two 256x64 SRAMs, one quad's
evaluator and one wave slice.

![Routed alp_part: M4 green, M5 orange, M6 straps purple, the two SRAMs at the east edge](doc/images/alp_part_routed.png)

![Placed pessac_alp: partitions hatched, crossbar blue, registers purple, allocator red, tracker cyan](doc/images/pessac_alp_placed.png)

![Routed pessac_alp: M4 green, M6 purple, M7 cyan](doc/images/pessac_alp_routed.png)

The first picture shows the routed partition of run `final-08acdc7c3e7a`
(76 x 190 um, pins on the south edge), drawn from its GDS by
`scripts/gds_picture.py`. The second shows the top placed on the
partition's tree-stage views in run `place-71965ee9f839`: two rows of four
partitions, the south row mirrored, and the spine logic between them, with
the crossbar multiplexers in two bands along the spine's centre line, the
setup and allocation logic above them and the register block at the west
end, drawn by `scripts/layout_picture.py`. The third is the routed top of
run `final-6a4463c6851d` (327.6 x 488.2 um) with its partitions, drawn from
its GDS by `make pictures`: the wave slices of both rows cross the south row on M7 side by
side, the setup and quad inputs cross the north row in its middle, and the
M7 straps stand every 10.8 um.

The partition is signed off and the top is not. The table below gives the
specification's targets against what has been measured, with the run that
measured each. RTL figures are from commit 1095251 and later. The
partition's figures are from its layout `final-08acdc7c3e7a` (flow of
commit c854af9) and its sign-off on commit 679b928, in the record of the
second closure round. The top's figures are from its layout
`final-f45b5c5db433`, built on that partition (stages `route-03fdb94fb0aa`,
flow of commit b395fbc, the ECO stage `eco-a94d763acfcd`, flow of commit
d1a911e, and the trim stage `trim-f0f7e9f5f45f`, flow of commit e80454b),
and its sign-off run on commit f0745fe, in the record of the fourth closure
round. Figures named with `final-6a4463c6851d` are from the third round's
layout. The reduced partition's figures are from its layout
`final-53b2c0612445` and its sign-off, in the record of the sixth closure
round; the reduced top has been built to global route only.

Since the sixth round the flow builds a different top: the partition's
views carry the cells' 320 ps transition limit on their input pins, and
the global route and ECO stages repair the test inputs' nets. `make
top-final` now rebuilds the top through `route-b1c045a2a292` (overflow 0,
setup -2.0 ps and hold +9.2 ps after the global route's repair, every row
crossing straight on M7, detailed route to 0 violations), and its ECO stage
had not completed a run when this was written (record: top closure, sixth
round). The top's figures in the table are therefore those of the earlier
flow's layout `final-f45b5c5db433`, which the present flow does not
rebuild.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Wave rate, throughput workload | 18 cycles or less | 18.00 cycles a wave (met) | bench `+test=workload` |
| Wave issue to first attribute beat at the pins | 5 cycles or less | 5 cycles, worst case in each of the 12 runs, a lower bound where a header queued in the slices; a scratch probe of the internal issue found 6 and 7 cycles for two waves issued just after a `wave_ready` stall (not met after a stall) | `make bench`, `FIGURE wave_issue_cycles` |
| Bench | every run passes | 12 of 12 runs pass | `make bench`, commit 1095251 and later |
| Coverage, partition | 90% of lines and branches | 99.5% of lines, 96.2% of branches | partition sign-off of `final-08acdc7c3e7a`, commit 679b928 |
| Coverage, top | 90% of lines and branches | 99.6% of lines, 97.6% of branches | `signoff run --only coverage` in `make ci`, commit b395fbc |
| Mutants, top | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | same run |
| Mutants, partition | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | partition sign-off of `final-08acdc7c3e7a` |
| Core clock, partition, slow corner | 1.176 ns, WNS within 59 ps at placement, 0 at sign-off | +21.0 ps at sign-off (met) | partition sign-off of `final-08acdc7c3e7a`, commit 679b928 |
| Core clock, top, slow corner | as above | +3.9 ps at global route after repair; -52.4 ps routed and extracted, +15.5 ps after the ECO stage's routed edits and in the final report; every setup item passes at sign-off in both modes (met on the partition views); flat timing -105.6 ps on a scan chain head in function mode and -4.7 ps at `u_part7`'s gate enable (not met flat) | `route-03fdb94fb0aa`; `eco-a94d763acfcd`; `final-f45b5c5db433` and its sign-off; `make flat-timing` on it |
| Hold at the fast corner | met | partition +7.5 ps at sign-off; top +5.0 ps in the final report after the trim stage, and hold passes at sign-off (met); flat timing +5.0 ps at the fast corner and +9.8 ps at the slow corner in both modes | partition sign-off; `final-f45b5c5db433` and its sign-off; `make flat-timing` on it |
| SLVT share | 28% of cells at most | partition 19.6% routed; top's own cells 26.0% and whole block 20.4% (met); reduced partition 19.8% | `make part-final-check` on `final-08acdc7c3e7a`; `make top-final-check` on `final-6a4463c6851d`; `make part-reduced-final-check` |
| Partition utilization | 50% | 49.5% routed, with 3,411 hold buffers, core 74.304 x 187.92 um | `make part-final-check` on `final-08acdc7c3e7a` |
| Channels between partitions | 10 um at most | 5.184 um, checked by `scripts/check_floorplan.py` | `make top-floorplan-ci` |
| Top routing congestion (review R7) | no overflow | overflow 0 at global route after repair, all 1,376 wires that cross a partition row straight on M7 (`make top-crossings`), detailed route ends with 0 violations, the ECO's routed edits too, and every routing item passes at sign-off (met) | `route-03fdb94fb0aa`; `eco-a94d763acfcd`; sign-off of `final-f45b5c5db433` |
| Scan chains | every flop but the synchronizers' first stages on a chain | partition: 2 chains of 3,193 flops, which shift in the routed netlist; top: 9 chains, each partition's two chains connected as the RTL connects them and then the top's flops, restitched by clock leaf, which shift in the routed netlist | `make part-scan-sim` on `final-08acdc7c3e7a`, `make top-scan-sim` on `final-6a4463c6851d` |
| No unknown control output after reset | four-state simulation | passes on the routed partition and the routed top | `make part-xprop-sim` and `make top-xprop-sim`, same runs |
| Partition cells | about 22,000 | 30,242 at placement, interval 12 | `place-9b15bb9f532d` |
| Top cells | about 16,000 | 35,719 at placement, with port buffers and repeaters; 37,710 routed without fill and taps, 9,443 of them timing repair buffers | `place-4d9bd911aa26`; `final-6a4463c6851d` |
| Constraints of both levels | the specification's budgets | `signoff run --early` passes (SIGNOFF PARTIAL, no failure) on both levels | `make ci` |
| Static IR drop | 3% per rail, partition's share 1% | partition 0.29% VDD, 0.27% VSS; top: IR drop passes at sign-off against its 2% share (met) | partition sign-off of `final-08acdc7c3e7a`; sign-off of `final-6a4463c6851d` |
| Reduced outline | passes sign-off | reduced partition: SIGNOFF PASS, 29 checks pass, among them the frozen logic, the reduced die area (13,467 um2), setup +11.1 ps, hold +5.9 ps, power 19.08 mW; 53.1% utilization and 783 pins unchanged against the base (`make part-reduced-final-check`, `make part-pins-reduced`) (met). The reduced top routes globally with overflow 0 and setup -12.3 ps on one endpoint, on the earlier reduced partition's views, not further (not met) | reduced partition `final-53b2c0612445` and its sign-off with `--record` (record: top closure, sixth round); scratch `route-a68afccf38f3` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, among them the base outline's die area, 14,452 um2, setup +21.0 ps, hold +7.5 ps, power 18.98 mW (met) | sign-off of `final-08acdc7c3e7a`, commit 679b928 (record: top closure, second round); the same layout rebuilt by `make part-final` on a new machine and signed off again at commit 09d66ea with the same verdict |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN in a full run: 28 checks pass, DRC, LVS, routing, clocks (the `wave_up` port skew closed) and slack among them (setup +11.8 ps, hold +5.0 ps, power 168.65 mW); electrical is open on the pending slew row alone, 91 pins over 0.32 ns at the slow corner (not met) | full sign-off of `final-f45b5c5db433` with `--record`, commit f0745fe (record: top closure, fourth round) |

Both levels are routed in detail. The top is timed on the partition's
views, and flat timing checks that against both netlists. Every SRAM figure
rests on the macro's typical-only Liberty with a 10% derate.

### RTL freeze and base outline

The RTL is frozen at commit e9b82d8. Its logic last changed in commit
8ca177d. The three commits after it change only simulation code, so that the
assertions wait for the reset, because the sign-off netlist simulation from
random starts failed on them before the reset had acted. Commit 6d55e0f
arms the partition's assertions by four cycles of reset, as the top's are,
because the top's sign-off netlist simulation failed on them; the
partition's synthesized netlist stayed byte-identical. A later RTL change
needs a reason from a report, a review or a failing test, and its commit
message gives it. Commit 1095251 changes how `slice_ready` reaches its three
loads in the slice queue, so that it enters each last and the E5 clock
gate's enable is one instantiated AO21 after the pin. Its reason is the
partition's tree stage, which missed setup by 68 ps on that enable once the
`slice_ready` budget was derived again from the routed top. The change was
reviewed on its own (design review, change review C2), after a first
attempt was rejected there (C1). The base outline that 50%
partition utilization gives is derived in the design plan, sections 5.1 and
5.2.

| Item | Size |
|---|---|
| Partition | 76.032 x 190.08 um, core 74.304 x 187.92 um |
| Die | 327.618 x 488.16 um |

The partition's core is 49.5% used in its routed layout
`final-08acdc7c3e7a`, with its clock tree and 3,411 hold buffers in.

### Known misses and weaknesses

- The top (`final-f45b5c5db433`) is not signed off. Its sign-off leaves
  the slew of 91 pins over 0.32 ns open at the slow corner (64 at the
  typical, 62 at the fast corner): 55 clock gate test enables behind one
  BUFx16f at up to 0.43 ns, and port repeaters and output buffers at the end
  of long port wires at 0.32 to 0.38 ns. The ECO's `repair_design` judges a
  routed net by wire load models and so does not see slew that comes from
  the wire. A pass that reads the extracted slew (record: top closure,
  fourth round, sections 2 and 4) lost 164 ps of setup in its first run,
  because the incremental route of a fresh session put rerouted long nets
  on M2 and M4. Its third run, with the routed guides read in and a
  resistance-aware layer assignment, did not finish, and the pass is not
  in the flow.
- On the top rebuilt in the sixth round, the ECO search crashed in the
  timer (signal 11 in `sta::Properties::getProperty` on a path pin) in five
  runs, the earlier ECO script among them; its flavour passes now read a
  path cell's direction and clock from the database. The ECO search's copy
  of that lookup finds a pin by its name, which the database holds with
  bus brackets escaped, so it skips cells with a bus index in their name
  (the trim stage's copy takes the timer's object and does not). Its next
  run stopped on DRT-1231, a scan enable pin left without an access point
  beside the edits, and the apply session now reroutes the nets of the
  edited cells' neighbours (record: top closure, sixth round, section 3).
- The ECO stage and the trim stage after it look up cells of a timing path
  through the timer. Until the fourth round the flavour passes looked them
  up by name and skipped every cell with a bus index in its name, so the
  third round's swap figures cover only the other cells.
- Flat timing of the top with the eight partition netlists misses setup by
  105.6 ps at the head of `u_part3`'s scan chain in function mode, where
  the unbuffered 378.7 um net from `scan_in[3]` arrives with a 755 ps
  transition that the views' single setup value does not see, and by
  4.7 ps at the gate enable of `u_part7` behind `slice_ready`, where the
  views meet. The partition's views are written at a 0 ps input transition
  and without the 5% derates, so the top on the views is optimistic at
  every partition pin (record: top closure, third round, section 7). The
  minimum input budgets hold in flat timing with at least 27.0 ps of
  margin, and shift mode now meets flat at both corners with every
  register timed, the clock gates' test enables held at 0 in its sessions.
- The reduced top has been rebuilt to global route on an earlier reduced
  partition's views with overflow 0 and setup -12.3 ps on
  `u_part3/scan_in[0]` alone, not further. No hand-off folder of the
  reduced outline exists yet, and no release has been made.
- The top's wires bring transitions far over the cells' 320 ps limit to
  the partitions' input pins: a probe of `final-f45b5c5db433` read 160 of
  4,088 connected partition input pins over 320 ps at the slow corner,
  worst 0.90 ns at `u_part7/scan_mode` (record: top closure, fifth round,
  section 1). The partition's views carry no transition limit on their pins
  and are characterized at 0 ps, so neither the top's timing on the views
  nor its sign-off's electrical check counts these pins. `make flat-timing`
  now reports them and fails over 320 ps; it has not yet been run on a
  layout since.
- The review of the slice queue change (C2) made the gate enable count as
  closed only once the routed partition met setup there, which it does
  (+34.0 ps in the final report of `final-08acdc7c3e7a`, setup +21.0 ps at
  sign-off). Two of the four terms kept apart in synthesis are unused after
  it, and one comment stands above the wrong block; both wait for the next
  change of the module, because any edit of it rebuilds every layout.
- The top's scan chains 1 and 2 hold about 9,400 and 9,100 flops against
  about 6,400 for the others.
- Mutants that survive: the top's bit 20 of the `CLOSE_TIMEOUT` counter
  (2^20 closes, beyond a short run) and the partition's reset term of the
  reciprocal's pipeline enable, judged equivalent by argument and not proved.
- The netlist simulations use the project's own flop models, with the kit's
  combinational models under their RVT names for every flavour. The top's
  scan simulation stands each partition in by a shift register of its traced
  chains, which the partition's own simulation shifts through its netlist.
- The bench places a wave's issue two cycles before its header shows at the
  pins. A header that queued behind earlier beats gives only a lower bound
  on the latency, and a stage added to both the header and the attribute
  paths would not change the figure. A probe of the internal issue signal in
  a scratch copy of the bench found two waves at 6 and 7 cycles, each issued
  right after a `wave_ready` stall, because a wave issues once the slices
  have room rather than once they are empty.
- The bench does not check which slot the allocator picks in general, only
  in its one-bank phases. Its floating-point corner cases follow the present
  adder, multiplier and reciprocal structure.

## Documents

| Document | Folder | Content |
|---|---|---|
| Pessac-ALP interface specification | `doc/` | ports, stream and beat formats, registers, resets, partition ports |
| Pessac-ALP design plan | `doc/` | levels, units, floorplan, clocking, power and the derived sizes and margins |
| Pessac-ALP design review | `doc/` | the plan's review findings, the second review's cases, and what covers each |
| Pessac-ALP integration notes | `doc/` | notes for chip integration |
| Run table and run records | `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants on both levels, the flat timing self-test, the partition flow through global placement with its checks, the top's floorplan checks, the pin comparison self-test, and the early constraint checks of both levels |
| `make bench` | every testbench run on the RTL, with the project's own simulation models |
| `make bench-selftest` | the workload run on a slice with one more attribute register, which must fail on the wave issue latency alone |
| `make model` | the Murphi models and the reference model's throughput check |
| `make part-place`, `make top-place` | each level through placement |
| `make part-cts`, `make top-cts` | each level through its clock tree |
| `make part-global-route`, `make top-global-route` | each level through global route and its repair, the top with its congestion map |
| `make part-final`, `make top-final` | each level through detailed route, fill, parasitics and GDS |
| `make part-views` | the partition's abstract and its timing view for each corner, from the routed partition, for the top |
| `make part-handoff`, `make top-handoff` | each level's hand-off folder in `build/handoff/base/`: database, GDS, abstract, netlist, pin table, a timing model and SPEF for each corner and an SDC for each mode |
| `make part-pins`, `make top-pins` | each level's pins in the reduced outline compared with the base (`make pins-selftest` compares each level with itself and with planted faults) |
| `make top-reduced-grt-paths` | each failing setup path of the reduced top's global route beside the same endpoint in the base top, split into clock, cell and wire delay with the route length of every net (`make top-reduced-route-trace` runs the route stage again with setup after each repair step) |
| `make top-crossings` | every net with pins on both sides of a partition row checked to cross it on M7 alone in the top's global route (`make top-crossings-selftest` plants a guide on M5) |
| `make top-final-check` | the top's floorplan rules on its routed database, with the SLVT share of the top's own cells and of the whole block, eight partitions included |
| `make top-scan-pins` | every partition scan pin of the top's clock tree database checked against its synthesized connection (`make top-scan-pins-selftest` runs it on a planted fault) |
| `make netlist-sims` | scan shift and four-state simulations of both levels' netlists |
| `make part-scan-order-selftest` | the trace of the base final layout's scan chain order, by which the reduced partition's clock tree stage stitches its chains, run with a planted branch and with a scan input fed from a logic gate, on each of which it must fail |
| `make flat-timing` | both levels' final netlists timed flat in `sta` with each copy's parasitics, at both corners in both modes, compared with the top on the partition's views and with the partition alone, the partition's minimum input budgets checked against the flat arrivals, and every register data pin that can switch required to have a timed check (`make flat-timing-selftest` runs it on a small case and on its bad inputs) |
| `make signoff` | every level through the sign-off command |

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files.
