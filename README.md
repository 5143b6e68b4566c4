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

The first picture shows the routed partition of run `final-46649bdb5945`
(76 x 190 um, pins on the south edge), drawn from its GDS by
`scripts/gds_picture.py`. The second shows the top placed on the
partition's tree-stage views in run `place-71965ee9f839`: two rows of four
partitions, the south row mirrored, and the spine logic between them, with
the crossbar multiplexers in two bands along the spine's centre line, the
setup and allocation logic above them and the register block at the west
end, drawn by `scripts/layout_picture.py`. The third is the routed top of
run `final-c666c2be4d34` (327.6 x 488.2 um) with its partitions, drawn from
its GDS by `make pictures`: the wave slices of both rows cross the south row on M7 side by
side, the setup and quad inputs cross the north row in its middle, and the
M7 straps stand every 10.8 um.

The partition, the reduced partition and the top are signed off. The
reduced top is laid out and passes every sign-off check but frozen logic:
its scan chains keep the order of its own clock tree, not the base top's,
so the reduced outline is not signed off. The table below gives the
specification's targets against what has been measured, with the run that
measured each. The RTL last changed at commit 25e95e6, in the evaluator's
handling of infinities and NaNs, and the bench, coverage and mutant figures
are of that RTL. The partition's figures are from its layout
`final-46649bdb5945`, built from synthesis on that RTL by the flow of
commit c854af9, and its sign-off at commit 4f0bf07 (record: evaluator
specials, every level laid again). The top's figures are from its layout `final-c666c2be4d34`, built on
that partition by the flow of commit dd5194d, and its full sign-off at
commit 630b053, in the same record's section 8. Figures named with
`final-5ba90756da6e`, `final-cd2c84d00b8c` or `final-29a6c88c4f1e` are of
the top's previous layouts on the same RTL. Figures named with
`final-00f39008557f`, `final-b9c3fd89cf03` or `final-6a4463c6851d` are of
earlier rounds' layouts, on the RTL before commit 25e95e6. The reduced
partition's figures are from its layout `final-6f434929b7ea` on the present
RTL and its sign-off at commit d785954 (same record, section 7.1). The
reduced top's figures are from its layout `final-91e871c6bae0`, built by
the flow of commit 2ef131f, and its full sign-off at commit daed8c0 (same
record, section 10). Figures named with `final-18e9a5f6c40a` are of the
reduced top's previous layout on the same RTL (flow of commit 3b72e17,
section 9). Figures named with `final-1fc59e7d3733` are of the
eighth round's reduced top, on the RTL before commit 25e95e6.

The eighth round (record: top closure, eighth round) rebuilt the top and
the reduced top from their clock tree stages at commit 5fe0210: leaf
buffers at their sinks' centre, the ECO's column branches balanced again on
extracted parasitics, port registers ahead of the mean delayed, crossing
drivers upsized from 200 ps. On that top, `final-b9c3fd89cf03`, an
`--only` sign-off run of slack, clocks, electrical, levels and power gave
setup +18.6 ps and clocks, levels and power passing, with hold -18.5 ps on
20 `setup_data` endpoints and 33 slew pins open (not met). The reduced top
`final-1fc59e7d3733` gave setup +6.0 ps, clocks and electrical passing,
and hold -4.7 ps on 2 endpoints (not met).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Wave rate, throughput workload | 18 cycles or less | 18.00 cycles a wave (met) | bench `+test=workload` |
| Wave issue to first attribute beat at the pins | 5 cycles or less | 5 cycles, worst case in each of the 12 runs, a lower bound where a header queued in the slices; a scratch probe of the internal issue found 6 and 7 cycles for two waves issued just after a `wave_ready` stall (not met after a stall) | `make bench`, `FIGURE wave_issue_cycles` |
| Bench | every run passes | 12 of 12 runs pass | `make bench`, commit 25e95e6 and later |
| Coverage, partition | 90% of lines and branches | 100% of lines, 97.1% of branches | partition sign-off of `final-46649bdb5945`, commit 4f0bf07 |
| Coverage, top | 90% of lines and branches | 99.8% of lines, 97.8% of branches | `signoff run --only lock,design,bench,coverage,mutants`, commit 25e95e6 |
| Mutants, top | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | same run |
| Mutants, partition | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | partition sign-off of `final-46649bdb5945` |
| Core clock, partition, slow corner | 1.176 ns, WNS within 59 ps at placement, 0 at sign-off | +86.6 ps at placement, +13.8 ps at sign-off (met) | `place-9c9907599d28`; partition sign-off of `final-46649bdb5945`, commit 4f0bf07 |
| Core clock, top, slow corner | as above | +2.1 ps at global route after repair; +32.4 ps in the ECO search; +18.7 ps in the final report and +21.2 ps at sign-off (met); flat timing +5.1 ps at the output `wave_data[268]` (met flat) | `route-f51a15be86aa`; `eco-895e933d392c`; `final-c666c2be4d34` and its sign-off; `make flat-timing` on it |
| Hold at the fast corner | met | partition +8.4 ps at sign-off (met); top +11.9 ps at sign-off (met), +8.4 ps flat, inside a partition (met) | partition sign-off of `final-46649bdb5945`; sign-off of `final-c666c2be4d34`; `make flat-timing` on it |
| SLVT share | 28% of cells at most | partition 19.8% routed; top's own cells 24.0% and whole block 20.3% (met) | `make part-final-check` on `final-46649bdb5945`; `make top-final-check` on `final-c666c2be4d34` |
| Partition utilization | 50% | 49.4% routed, core 74.304 x 187.92 um | `make part-final-check` on `final-46649bdb5945` |
| Channels between partitions | 10 um at most | 5.184 um, checked by `scripts/check_floorplan.py` | `make top-floorplan-ci` |
| Top routing congestion (review R7) | no overflow | overflow 0 at global route after repair, all 1,376 wires that cross a partition row straight on M7 (`make top-crossings`), detailed route ends with 0 violations, and every routing item passes at sign-off (met) | `route-f51a15be86aa`; sign-off of `final-c666c2be4d34` |
| Scan chains | every flop but the synchronizers' first stages and the reset synchronizers' asynchronously reset second stages on a chain | partition: 2 chains of 3,202 flops, which shift in the routed netlist; top: 9 chains, each partition's two chains connected as the RTL connects them and then the top's flops, restitched by clock leaf, 57,435 flops, which shift in the routed netlist | `make netlist-sims` on `final-46649bdb5945` and `final-c666c2be4d34` |
| No unknown control output after reset | four-state simulation | passes on the routed partition and the routed top | `make part-xprop-sim` and `make top-xprop-sim`, same runs |
| Partition cells | about 22,000 | 30,242 at placement, interval 12 | `place-9b15bb9f532d` |
| Top cells | about 16,000 | 40,887 routed without fill and taps, with port buffers, repeaters and hold buffers | `make top-final-check` on `final-c666c2be4d34` |
| Constraints of both levels | the specification's budgets | `signoff run --early` passes (SIGNOFF PARTIAL, no failure) on both levels | `make ci` |
| Static IR drop | 3% per rail, partition's share 1% | partition 0.46% on its worse rail; top: 0.74%, IR drop passes at sign-off against its 2% share (met) | partition sign-off of `final-46649bdb5945`; sign-off of `final-c666c2be4d34` |
| Reduced outline | passes sign-off | reduced partition on the present RTL: SIGNOFF PASS, 29 checks, die area 13,467 um2, setup +13.8 ps, hold +13.0 ps, power 19.03 mW, IR drop 0.28%, pins equal to the base's (met); reduced top on it: 28 checks pass, among them slack (setup +18.2 ps, hold +11.8 ps), clocks, routing, DRC, LVS, IR drop (0.94%), power (169.61 mW) and the die area, 150,820 um2; electrical has no pin over its limit (worst slew 0.3081 ns) and failed only on its pending row, since removed; frozen logic is open on the reduced top's own scan order (5,751 changes); its 1,488 pins equal the base's, and flat timing meets setup (+12.8 ps), hold (+11.8 ps) and the partition's minimum input budgets (+8.1 ps) (not met: frozen logic) | sign-off of `final-6f434929b7ea` with `--record`, commit d785954; `make part-pins-reduced`; sign-off of `final-91e871c6bae0` with `--record`, commit daed8c0; `make top-pins-reduced`, `make flat-timing-reduced` (record: evaluator specials, every level laid again, sections 7.1 and 10) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, among them the base outline's die area, 14,452 um2, setup +13.8 ps, hold +8.4 ps, power 18.92 mW, IR drop 0.46% (met) | sign-off of `final-46649bdb5945` with `--record`, commit 4f0bf07 (record: evaluator specials, every level laid again) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, among them DRC, LVS, routing, IR drop (0.74%), clocks (clock slew 45.6 ps, port skew 42.0 ps), electrical, levels, power (169.41 mW), gate-level simulation, equivalence, coverage and mutants; setup +21.2 ps, hold +11.9 ps (met) | full sign-off of `final-c666c2be4d34` with `--record`, commit 630b053 (record: evaluator specials, every level laid again, section 8) |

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
attempt was rejected there (C1). Commit 25e95e6 makes the evaluator's
adder, multiplier and reciprocal return the IEEE 754 result for an operand
with an exponent field of 255, since finite planes and positions can
overflow inside the evaluation (interface specification, section 7): the
adder gave +0 for two infinities of opposite sign and a finite difference
for an infinity against a large finite value. Its reason is a failing case
of the bench, which the random run now sends through the ports. The base outline that 50%
partition utilization gives is derived in the design plan, sections 5.1 and
5.2.

| Item | Size |
|---|---|
| Partition | 76.032 x 190.08 um, core 74.304 x 187.92 um |
| Die | 327.618 x 488.16 um |

The partition's core is 49.4% used in its routed layout
`final-46649bdb5945`, with its clock tree and hold buffers in.

### Known misses and weaknesses

- The top's last layout needed a stage after the trim (record: evaluator
  specials, every level laid again, section 8). Its search moves a slow
  register clock pin to a nearer sibling leaf, gives row crossings over
  150 ps a BUFx24 driver and those over 250 ps double width and spacing,
  splits a net that `repair_design` left over 300 ps, and repairs hold with
  new cells; its apply session then routes the whole top again, and a
  retrim makes flavour swaps on the result. A crossing's far-end slew moves
  by up to 90 ps from one full route to the next, because nine tenths of
  its capacitance is coupling to its neighbours: two BUFx8 crossings that
  read 243 ps before the stage's first layout read 0.333 ns after it
  (`final-5ba90756da6e`), while no crossing with a BUFx24 driver read over
  310 ps in any layout.
- The detailed route of only the changed nets stopped on DRT-1231 at scan
  pins of registers that no edit had touched, in every run that tried it:
  three earlier ECO runs, the fix stage's first run (twice, after which the
  nets of each named pin's cell lost their wires and it ran again), and the
  reduced top's ECO (twice). The base top's ECO and fix stages therefore
  route every net again from its guides, about 45 to 50 minutes at 8
  threads each, which ended with 0 violations every time. The ECO
  summary's first line, the timer's worst setup over all corners, read
  -1632.1 ps with no failing endpoint at either corner in an earlier
  round; its cause was not found.
- The ECO stage and the trim stage after it look up cells of a timing path
  through the timer. Until the fourth round the flavour passes looked them
  up by name and skipped every cell with a bus index in its name, so the
  third round's swap figures cover only the other cells.
- Flat timing of the top with the eight partition netlists
  (`final-c666c2be4d34`) meets at both corners in both modes, but with
  less setup slack than the top on the views: +5.1 ps flat against
  +21.2 ps at the output `wave_data[268]` in function mode at the slow
  corner, and hold +8.4 ps flat against +11.9 ps at the fast corner. The
  partition's views are written at a 0 ps input transition and without the
  5% derates, so the top on the views is optimistic at every partition pin.
  The minimum input budgets hold with at least 3.5 ps of margin at the
  fast corner. The previous layout, `final-cd2c84d00b8c`, missed setup
  flat by 1.8 ps.
- The reduced top (`final-91e871c6bae0`) is not signed off. Its north
  strip holds five rows of cells, so its ECO stage moves the north inputs'
  hold buffers to the far ends of their crossings and lets the strip's
  cells shift when a driver widens (`eco/pessac_alp-reduced-eco.patch`);
  before that its ECO route stalled near 300 M6 shorts. Its fix stage gives
  a far load pin on a net of few loads a repeater of its own and holds the
  partitions' minimum input budgets with delay cells
  (`eco/pessac_alp-reduced-fix.patch`), which closed the slew of
  `u_part7/scan_en` and the `wr_data` budget in flat timing. One item is
  open (record: evaluator specials, every level laid again, section 10):
  frozen logic, because the layout's scan chains are stitched by clock leaf
  after its own clock tree rather than in the base top's order. The flow
  of commit daed8c0 stitches them in the base order at the clock tree
  stage (`eco/pessac_alp-reduced-cts.patch`), and commit e53ff09 repairs
  scan inputs for hold to 5 ps in its ECO and fix searches. That layout is
  routed, but its ECO stage's detailed route converged slowly (2,706
  violations after five passes) and has no result yet, so it has no
  sign-off. `make top-reduced-final` at this commit builds that layout, not
  `final-91e871c6bae0`, which the flow of commit 2ef131f builds. The rows above that name the
  reduced tops of the seventh and eighth rounds are of the RTL before
  commit 25e95e6. The hand-off folders of both partitions and both tops are
  made from this round's layouts by `make part-handoff`, `make
  part-handoff-reduced`, `make top-handoff` and `make top-handoff-reduced`
  (the reduced top's from `final-91e871c6bae0`). No release has been made,
  since the pending list is not empty.
- `make part-reduced-final` copies the reduced partition's final files
  each time it is made, so a target that reads them while another target
  makes it can read a partial copy; a flat timing run did once.
- The review of the slice queue change (C2) made the gate enable count as
  closed only once the routed partition met setup there, which it does
  (+15.1 ps in the final report of `final-46649bdb5945`, setup +13.8 ps at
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
| `make top-scan-order-selftest` | the trace of the base top's final scan chain order, by which the reduced top's clock tree stage stitches its chains, run with an open scan input and with a forked chain planted, on each of which it must fail |
| `make part-scan-order-selftest` | the trace of the base final layout's scan chain order, by which the reduced partition's clock tree stage stitches its chains, run with a planted branch and with a scan input fed from a logic gate, on each of which it must fail |
| `make flat-timing` | both levels' final netlists timed flat in `sta` with each copy's parasitics, at both corners in both modes, compared with the top on the partition's views and with the partition alone, the partition's minimum input budgets checked against the flat arrivals, and every register data pin that can switch required to have a timed check (`make flat-timing-selftest` runs it on a small case and on its bad inputs) |
| `make signoff` | every level through the sign-off command |

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. `eco/` holds the patches that the reduced outline's stages
apply to copies of the hooks. `eco/retired/` holds ECO patches that no stage
applies any longer, outside the build and CI, each with the commit at which
it ran: `pessac_alp-reduced-route.patch`, the reduced top's second setup
repair at global route, ran at commit 7985d52.
