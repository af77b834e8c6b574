# Amarante-TL1

Amarante-TL1 is the texture L1 cache of one GPU texture processor, in ASAP7 at
1.067 GHz (0.937 ns at SS 0.63 V 100 C). Four request ports take one quad
each per cycle, a 4x4 crossbar sends them to four banks interleaved by line
address, and the top merges misses to one line in a 24-entry miss table,
stages the returned lines in eight register files and sends each quad back as
four 32-bit texels on four credit-flow response ports, the two quads of a
trilinear pair together. The bank (`tl1_bank`) is one hardened partition placed
four times; the top (`tl1_top`) holds the crossbar, the miss path, staging and
the join.

![The routed top](doc/images/tl1_top_route.png)

*The routed top (run top-replay-2, twelve detailed-route passes with 36
markers left): four banks in a 2x2 grid, the cross with its
cells and register files (the list macro against the north arm's west wall),
the H-tree (red) drawn by the tree stage from the root pin at mid-south to the
four banks' clock pins, and the top's own clock branches (orange). Drawn by
`make top-route-picture`.*

**Status: not signed off.** The bank passes sign-off (SIGNOFF PASS, run
bank-rebuild-1, which rebuilt bank-route-10's bank from an empty build folder
and repeated its every figure): setup at SS by 8.7 ps, hold at FF by 9.0 ps,
IR drop 0.94%, with no routing marker, DRC or LVS error. It misses only the
utilization target, by 21 um2. The top is not signed off.

Run top-replay-2 rebuilt the top from synthesis on that bank, with the flow
and settings of top-replay-1, after commit 050bc1f: the miss table takes a
line fill only when its miss tag names one of its 24 entries, so a fill with
tag 24 to 31 is ignored as the interface's fill link requires. The top's
four-state reset check now sends such fills, and it passes on the RTL and on
this run's routed netlist. On the routed and extracted top, setup at SS misses
by 123.6 ps on 1,256 endpoints (TNS 34.0 ns), against 115.8 ps on 397
endpoints in top-replay-1. The worst paths run from the joins into the credit
counters, from the fill tag into the list macro and from bank 1's outputs and
the request heads across the crossbar. Hold misses by 37.4 ps at SS and
17.4 ps at FF, from one miss-table key register into the scan input of the
next. The global route has no overflow, the detailed route ends at 36 markers
(25 before), most at the banks' east and west edges, and LVS finds 3 shorts
(2 before). The flat insertion delay is 615.6 ps against 595 ps, because the
bank taps arrive about 40 ps later on extracted wires than in top-replay-1.
Channels are 39.096 um against 12 um. Its whole sign-off run is recorded
below, and every miss stands in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 69bb132. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message.

| Commit | Change | Reason |
|---|---|---|
| 3b26395 | the front's, join's and replay walk's assertions wait for `port_enable` | the bank's gate-level sign-off check failed every run from a random start (bank-route-2) |
| 65b7422, 8cbf6d9 | the bank registers `miss_ready` straight from its port, keeps a held and a next miss offer, and selects between them with copies of the registered ready | setup at SS missed by 45.8 ps on 90 endpoints, `miss_ready` into the queue's miss data (bank-signoff-2) |
| 3baa89c | the install pick is registered before the fill-header read, and the replay walk reads a record again when an install reads the other line of its staging half | setup at SS missed by 680.4 ps, `answer_op` into the install sequencer's fill header (top-signoff-2) |
| 79567d1 | a spare entry behind the miss link's output register, and the miss offer cleared by the `rst_n` port | `miss_ready` missed setup by 72.1 ps at FF, and `miss_valid` output setup by 321.9 ps (top-signoff-2) |
| 57f5630 | one head and tail compare and one head read shared in the miss path | 40,896 synthesized cells at the top against 17,000 planned (top-synth-1) |
| 4bd3c5d, 9042376 | the fill and configuration registers load without decoding the link | L2 inputs must meet a register within a few cells: the fill link missed by 366.6 ps at placement |
| 23505eb | the crossbar picks among registered heads, the join writes its slot bits from its first record stage, the credit take is registered as one-or-more and two, the configuration flag is split over two registers, and the invalidate block gates the install arbiter's result | placement with repair at commit 8e857ad missed setup by 318.4 ps (top-synth-3) |
| 7abd0c6 | the miss table's room check is computed for both transfer outcomes, class masks follow a waiting read, and a request head loads from a valid next entry | class masks at -205.4 ps and `miss_valid` at -137.5 ps at commit 23505eb (top-synth-3) |
| 959bde9 | each re-issue offer's port kept decoded in registers beside the grant | `req_valid` at -279.0 ps at commit 7abd0c6 (top-synth-3) |
| 35e491b | the held miss offer loads from the port alone, the pick starts at registered miss candidates, one re-issue pick, one select copy per four port bits | setup at SS missed by 95 ps at global route, `u_queue.entry_flight` through the oldest-entry pick into `u_queue.held_data`, after the first change |
| af193a5 | the miss port's select copies are set by the bank's reset | the four-state reset check failed on bank-route-7's netlist: `miss_valid` unknown through the reset behind the unreset select copies (bank-signoff-3) |
| 14cb4ab | the miss table's M1 request register takes its bank's request by the registered offer alone, and the round robin's one-hot grant selects the miss sender's read key and the install pick's bank | at global route on top-route-7's build, the reset and a bank's `miss_valid` missed setup into the M1 request register by 182.0 and 103.7 ps, and the read pick into the miss sender's message by 247.0 ps (top-timing-1) |
| 3c4080e | the miss sender registers its read pick one-hot a cycle ahead of the load, the arbiters move their boundary from the chosen request, the table clears read waits and pending installs and keeps its M2 target by one-hot selects, the fill header is read by a registered one-hot pick, the walk compares its forward address in W1 and takes its tail flag from the table's empty flags, and the fill line loads without a clock gate | at global route on top-route-8's build, the read pick missed setup into the miss-link registers by 199.6 ps, the walk's forward gate by 231.8 ps, its tail flag by 152.4 ps, the table keys into the pending installs by 151.3 ps, the table's tails by 139.1 ps, the fill headers by 142.1 ps and the fill line's gate by 135.4 ps (top-timing-2) |
| eb25e72 | the registered reset is kept in copies, one for each bank, each unit of the miss path and each front unit group, all loaded in the same cycle and kept apart in synthesis | on top-congestion-5's routed timing (SS, extracted wires, before ECO), the reset register `core_rst_n` missed setup into the four banks' `rst_n` and the miss sender's spare clock-gate enable by up to 257 ps |
| 2b6ee84 | the miss sender's held read pick masks the read arbiter's requests by the grant register alone, which reset clears | `read_available` into the read arbiter missed setup by 199 and 228 ps (top-congestion-5, routed) |
| 95aa7d2 | the table clears a pending install and marks the entry installing one cycle after the pick, from the sequencer's registered one-hot pick | the miss table's keys into the `installing` logic missed setup by 170 ps (top-congestion-5, routed) |
| 89baf31 | a join slot's texel gate opens on every arrival at the slot unless the partner is held there, whether or not the quad hit | bank 0's `quad_hit` into the join's slot registers and their clock-gate enables missed setup by 125 to 161 ps (top-congestion-5, routed) |
| e2d1bd7 | the credit flags are selected from the monotonic thresholds by the registered take in one gate | the take select was the start of the crossbar's worst paths, -103.4 ps into `u_bank3/req_reissue` and -51.6 ps into `take_any_q` (top-congestion-7 placement) |
| 81845a1 | the crossbar's double claims read no credit and start at copies of the offer registers, a later quad's issue and the event slot follow the double win | the banks' `req_reissue` at -103.4 ps and `req_valid` at -81.9 ps, the join's first record stage at -98.7 ps and the credit take at -51.6 ps, all through the grant (top-congestion-7 placement) |
| ca91b2c | the join's first record stage keeps the event slot one-hot for the slot view | the join's `issued_slot` at -98.7 ps and the grant through `slot_free` into `req_valid` (top-congestion-7 placement) |
| 8bc64b4 | the replay walk picks from both request sets and the fill's acceptance selects the result | the walk's `u_pick_arbiter.above[*]` at -99.8 ps and `pick_entry[*]` at -79.9 ps, from `line_tag` through the acceptance and the 24-entry pick (top-congestion-7 placement) |
| 9ebf0a9 | the reset copy counts are parameters of the reset pipe and the miss path, set at the top, in place of constants in the package | the package is read by the bank too, and the constants changed the bank's synthesis inputs without changing its logic (top-congestion-7) |
| 4cb15ab | the join registers each port's bank result before its slot logic (hit latency 8 cycles), the request buffers' gates open from registers and the port alone, and the fill tag loads in every cycle | on top-congestion-9's routed top at SS, `quad_valid` missed setup into the joins' response data gates by 167.8 ps and into the slot registers by 125.4 ps, `req_ready` into the head gates by 141.6 ps, and `fill_valid` into the fill tag by 122.0 ps |
| 074cbe0 | the replay walk runs each walk to its tail and serves a fill only when no walk continues and no other entry waits, the pick moves round robin from the entry that it started, and the table accepts a line fill only after its read has transferred on the miss link | under a steady miss stream, ten of the first 17 filled entries were never walked until the stream stopped (a request waited 2,901 cycles after its fill in the bench's miss stream at b0f024a), and a line fill sent while its tag's read still waited for `miss_ready` was taken as that read's fill |
| 050bc1f | the miss table accepts a line fill only when its miss tag names an entry (0 to 23) | a stray line fill with miss tag 24 read the 24-entry status out of range: in four-state simulation the line accept and then every response valid went unknown, and in two-state simulation such a fill was answered on port 3 with no request taken |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 3,980 quads per 1,000 cycles | 4,000 | `+test=workload` in F2 |
| Bench | every run passes | 11 of 11 pass (14 of 14 sign-off items); an uncontended hit leaves exactly 8 cycles after it is taken; in the miss stream every request leaves within 37 cycles of its fill (bound 2,900) | F8 |
| Coverage | 90% of lines and branches | 99.79% of lines, 99.71% of branches | F8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top: 30 of 30 and 20 of 20 (the walk order rounds of `+test=misses` catch the walk's boundary mutant; one control mutant is equivalent, argued in the testbench guide); bank: survivors argued in the testbench guide | F8, testbench guide |
| Cells per bank | about 22,000 (limit 44,000) | 25,088 routed with hold buffers, taps left out | bank-route-10, `make targets` script |
| Cells at the top | about 41,000 after the size review (limit 34,000) | 52,598 routed with hold buffers, taps left out; 41,663 synthesized (41,650 in sign-off's count, limit 51,000) | top-replay-2, `make targets` script, sign-off |
| Bank setup at SS, routed and extracted | WNS 0 | +8.7 ps (output setup +24.7 ps) | bank-route-10 (sign-off) |
| Bank hold at SS and FF, routed and extracted | WNS 0 | +23.9 ps and +9.0 ps in both modes | bank-route-10 (sign-off) |
| Bank detailed route | no marker | 0 after eight passes and after each ECO round; sign-off's routing check and deck pass | bank-route-10 |
| Bank LVS | clean | clean | bank-route-10 (sign-off) |
| Bank global route | no overflow | 0 | bank-route-10 |
| Bank utilization | 52% | 52.11% routed (a miss of 21 um2) | bank-route-10, `make targets` script |
| Bank hold buffers | under 10% of cell area | 3.69% (1,862 buffers) | bank-route-10, `make targets` script |
| SLVT share | at most 32% | 0% in the bank and at the top (the top's logic and flip-flops are LVT, the bank's output paths and tree LVT) | bank-rebuild-1, top-replay-2, `make targets` script |
| Bank insertion delay and skew (SS, extracted) | at most 595 ps and 100 ps; the specification gives the bank 250 ps of the insertion | 280.8 ps and 80.3 ps with an LVT tree (347.5 and 79.4 ps with RVT buffers in bank-route-9); port-register skew 19.9 ps (limit 46.9 ps) | bank-route-10, `make targets` script, sign-off |
| Scan shift | every chain shifts | bank: 6 chains of at most 692, restitched along the tree's leaves; top: 33 chains, its own 9 of at most 883 (limit 890), with the banks' chains; all pass, and the damaged bank netlist fails | bank-rebuild-1, top-replay-2 |
| Four-state reset | no control output unknown | passes on the RTL of both levels and on the netlists of bank-rebuild-1 and top-replay-2, with stray line fills of miss tags 24 to 31 at the top; the damaged RTL fails | bank-rebuild-1, top-replay-2 |
| Top channels | at most 12 um | 39.096 um after four attempts (12, 21.816, 35.64 and 28.728 um) | top-channels, top-congestion-5 |
| Top die area | at most 82,100 um2 | 98,247 um2 | top-replay-2 (sign-off) |
| Tap spread | 10 ps | 2.0 ps flat at SS, 1.8 ps at FF | top-replay-2, `make flat-timing` script |
| Top insertion delay | at most 595 ps | 615.6 ps flat at SS (taps 338.7 to 340.7 ps), a miss; 575.6 ps in top-replay-1 (taps 298.6 to 300.8 ps) | top-replay-2, `make flat-timing` script |
| Top global route | no overflow | 0 (3 in top-congestion-10) | top-replay-2 |
| Top detailed route | no marker | 36 after twelve passes: 29 at M6 jogs inside bank 1's west and bank 0's east edges, 7 in the cross and at the banks' north edges (25 in top-replay-1) | top-replay-2 |
| Top setup and hold (global route) | WNS 0 | -154.4 ps (TNS -31.9 ns) at SS, hold -23.3 ps at SS and -15.5 ps at FF; after the tree's repair -70.2 ps (TNS -5.3 ns) | top-replay-2 |
| Top hold buffers | under 10% of cell area | 3.63% (3,694 routed) | top-replay-2, `make targets` script |
| Flat timing | closes | function: setup -176.9 ps at SS and +108.4 ps at FF, hold -37.4 ps at SS, -22.7 ps at TT and -17.4 ps at FF; shift: setup passes, hold as in function; bank-boundary window 89.8, 69.3 and 59.1 ps at SS, TT and FF against 30 ps; insertion 615.6 ps (a miss), skew 150.8 ps over flip-flops and macros | top-replay-2 (no ECO), `make flat-timing` script |
| Static IR drop | 3% per rail (2% top, 1% bank) | bank 0.87% on VDD and 0.94% on VSS; top 1.80% on the worse rail | bank-route-10, top-replay-2 (sign-off) |
| Bank power (workload) | | 45.0 mW (estimate: macro powers from the specification) | bank-route-10 (sign-off) |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded (bank-route-9's bank passed too, and again from a clean rebuild in bank-signoff-4); bank-rebuild-1's bank passes again on the tree of commit fb74f62, whose bench and top RTL the bank's bench reads | bank-route-10, bank-rebuild-1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on top-replay-2's route (whole run on the tree of commit 994163b, no ECO, recorded): 22 checks pass, among them IR, power, grid, macros, rtl, clocks, the function checks (bench, coverage, mutants, gate simulation) and equivalence; failed: levels, only because the bank's sign-off report predated the miss-table change, which the bank's bench reads (the bank was signed off again on the tree of commit fb74f62, SIGNOFF PASS, and `--only lock,levels` then passes); open: routing (36 markers, 16 shorts in the trace), DRC (6 M6.AUX.3 at bank 1's west edge, 2 M4.S.1 in the cross), LVS (3 shorts), slack (setup -123.6 ps at SS, hold -37.4 ps at SS and -17.4 ps at FF), electrical (73 pins over the slew limit at SS) and the die-area goal | top-replay-2 |

Figures name their run. F2 is `make function` (`signoff run
signoff/tl1_top.toml --only lock,design,bench,coverage,mutants`) at commit
69bb132, F3 the same at commit 5000c24 (all pass, survivors 9 and 29), F4 the same at commit 5b5bdc1 (all pass, survivor 29), F5 the same at commit 9a2f895 (all pass, no survivor), F6 the same on the tree of commit 843200b, after the join's arrival register (all pass, no survivor), F7 the same on the tree of commit 04e3d0b, after the walk order and the read's transfer (all pass, no survivor); F8 the same on the tree of commit fb74f62, after the fill tag's range check and the stray-tag rounds (all pass, no survivor); the others are the records in `runs/`. The figures rest on
typical-only SRAM views and are estimates where a path touches a macro.

## Hand-off

`make handoff BANK_BUILD=... TOP_BUILD=...`, run after `make signoff`, writes
into `build/handoff` the GDS of both levels, the bank's abstract and its timing
views at SS, TT and FF, the netlists and SPEF of both levels, and the SDC of
each mode, the bank's budgeted. It checks every port delay against the
specification's table, reads each level back in a fresh timer, and lists each
view with its hash, database, run and commit in `build/handoff/MANIFEST`.
`make handoff-damage` shows that it fails on a missing database, a changed
budget and a changed clock period. The integration notes (`doc/integration.rst`)
describe the block for the engineer who places it. Nothing built is committed.
No release has been made, because the top is not signed off.

## Test command

```
make ci
```

It runs, in this order:

- `signoff run` on both levels with `--only lock,design,bench` (and
  `coverage` and `mutants` at the top), which checks the locked limits, the
  design description, the testbench's eleven runs, coverage and mutants;
- the bank's flow through detailed placement (`make bank-place`), which stops
  on an unconstrained endpoint, an SDC name that matches nothing, an illegal
  macro or an unconnected supply;
- `signoff run --early` on the placed bank and on the synthesized top;
- `make check-floorplan-bank`, which holds the placed bank to the floorplan
  and scan targets and is then run on a damaged copy, where it must fail.

`.ci/run` checks for the tools and calls `make ci`.

## Tools

- `signoff`, the sign-off command installed on the machine, which makes every
  sign-off check (`signoff help`); only its SIGNOFF PASS is sign-off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform
- Yosys with `read_slang`, Verilator, Icarus Verilog
- KLayout and its Python module (`$PYTHON_EXE`), for the layout picture
- rumur (Debian package `rumur`), for `make model` only

## Make targets

| Target | What it does |
|---|---|
| `bench`, `function` | sign-off's function checks on the RTL (with coverage and mutants at the top) |
| `model` | the two Murphi models of the miss path (outside CI, about 4 minutes) |
| `bank-synth`, `bank-floorplan`, `bank-place`, `bank-cts`, `bank-route`, `bank-gds`, `bank-abstract` | the bank's stages, each saving its database under `build/bank` |
| `top-synth` to `top-gds` (`top-floorplan`, `top-place`, `top-repair`, `top-cts`, `top-groute`, `top-route`, `top-final`) | the top's stages under `build/top`; `TOP_CHANNEL` sets the channel width, and `TOP_OPEN_LAYERS` (off) opens M8 or M9 to signals for the trial builds of top-congestion-4, which break the routing layer limit |
| `top-eco`, `top-eco-damage` | slew, setup and hold repair on the routed and extracted top, after which every signal net but the H-tree's is routed again from its guides (`TOP_ECO_REROUTE_ALL=0` keeps the untouched nets' wires; give it `TOP_ALLOW_OVERFLOW=1` as for the route); `TOP_ECO=1` makes `top-final` read its database (off by default, see run top-eco-1); the damage target runs it on a missing and a foreign SPEF, where it must fail |
| `early` | `signoff run --early` on the placed bank and the synthesized top |
| `check-floorplan-bank` | floorplan and scan targets of the placed bank, and the same check on a damaged copy |
| `scan-shift`, `reset-x` | scan shift through every chain, and the four-state reset simulation (see the testbench guide) |
| `flat-timing`, `targets` | flat timing across the hierarchy, and the targets that `signoff` does not measure; `-damage` variants run them on bad inputs |
| `clock-tree`, `clock-tree-damage` | the top's tree stage on its own against a placed top, with each tap's insertion delay and the spread between the taps, estimated and (on a routed top) extracted; the same on a missing input and a moved bank, where it must fail |
| `top-cuts` | the cut-line table and the congestion map of a globally routed top |
| `top-ir-probe` | the static drop of the top's grid before routing (`TOP_IR_ODB`, the grid stage's database by default), with the banks and register files at fixed powers; it compares grids and is not sign-off's IR check |
| `handoff`, `handoff-damage` | the hand-off views of both levels from their routed databases into `build/handoff`, with a check of the port delays against the specification, a read-back and a manifest; the same on bad inputs, where it must fail |
| `top-route-picture` | the README's picture of the routed top |
| `signoff` | every level from the checkout to GDS, `signoff run` on each, then the scripts above |

The sign-off configurations take each level's build folder from `[vars]`
(`build/bank` and `build/top`). To judge a kept build, name it, for example
`signoff run signoff/tl1_top.toml -D top=build/top_probe -D bank=build/bank_probe --out build/signoff/NAME`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tl1_pkg.sv` holds the sizes |
| `models/` | simulation models of the four macros, with the pins of their LEF views |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the miss-path protocol and pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings for synthesis and the project's OpenROAD stages |
| `scripts/` | project checks and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are tested on |

The specification is in `doc/spec.rst`, the port-level behaviour in
`doc/interface.rst` and the review findings in `doc/design_review.rst`.
