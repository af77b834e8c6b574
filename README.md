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

![The placed bank](doc/images/tl1_bank_place.png)

*The bank after placement (run bank-route-5): the four data macros stand in
one row along the north edge, in two facing pairs, the tag macros at the west
end, the logic spreads over the south band at a density of 0.45, and the
signal pins (red) lie on M6 in two rows along the corridor's edges.*

**Status: not signed off.** The RTL is frozen at commit 69bb132, with one
later change that holds the RTL's own checks off until `port_enable` (see RTL
freeze below). Both levels have a routed database and GDS, and both have had a
whole `signoff run` with its figures recorded (runs bank-signoff-2 and
top-signoff-2). The bank now routes clean in seven passes, and its run ends SIGNOFF OPEN with
24 checks passed, DRC, LVS, routing and gate-level simulation among them. Without a repair after
routing it still misses setup by 45.8 ps, hold by 22.2 ps, slew on 25 pins and
port skew. The top uses 39.096 um channels (against the specification's
12 um). Its global route ends at 21,764 overflow and its detailed route has had
one pass (40,440 markers), so its LVS, routing and DRC results are those of an
unfinished route. Its worst setup path (-680.4 ps) is logic between the miss
receiver and the install sequencer, which needs a pipeline register. Flat
timing, scan shift and the four-state reset check have run on both levels. The
misses stand in `signoff/pending`.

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

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 3,980 quads per 1,000 cycles | 4,000 | `+test=workload` in F2 |
| Bench | every run passes | 11 of 11 pass | F2 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | F2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top: passes with one survivor, 29 (F4); bank: passes with six survivors that no port shows (bank-signoff-2) | F4, bank-signoff-2, testbench guide |
| Cells per bank | about 22,000 (limit 44,000) | 24,925 routed with taps and hold buffers | bank-route-5, `make targets` |
| Cells at the top | about 17,000 (limit 34,000) | 52,720 routed | top-route-5, `make targets` |
| Bank setup at SS, routed and extracted | WNS 0 | -45.8 ps on 90 endpoints, `miss_ready` into the queue (no repair after routing) | bank-signoff-2 |
| Bank hold at FF, routed and extracted | WNS 0 | -22.2 ps on 73 scan inputs | bank-signoff-2 |
| Bank detailed route | no marker | 0 after 7 passes; sign-off's routing check and deck find none | bank-route-5, bank-signoff-2 |
| Bank LVS | clean | clean | bank-signoff-2 |
| Bank global route | no overflow | 0 | bank-route-5 |
| Bank utilization | 52% | 51.7% routed | bank-signoff-2, `make targets` |
| Bank hold buffers | under 10% of cell area | 6.2% (top: 5.1%) | bank-signoff-2, top-signoff-2, `make targets` |
| SLVT share | at most 32% | 0% in the bank and at the top | `make targets` on bank-route-5 and top-route-5 |
| Bank insertion delay and skew (SS, extracted) | at most 595 ps and 100 ps | 242 ps and 68 ps | bank-signoff-2, `make targets` |
| Scan shift | every chain shifts | bank: 6 chains of at most 672; top: 33 chains of at most 792, with the banks' chains; all pass | bank-signoff-2, top-signoff-2 |
| Four-state reset | no control output unknown | passes on the RTL and on the routed bank and top netlists | bank-signoff-2, top-signoff-2 |
| Top channels | at most 12 um | 39.096 um | top-route-3 |
| Tap spread | 10 ps | 40.7 ps (flat, routed; 1.7 ps on the tree's estimate) | top-signoff-2, `make flat-timing` |
| Top insertion delay | at most 595 ps | 692.7 ps (flat, routed; 591.8 ps on the tree's estimate) | top-route-5, top-signoff-2 |
| Top global route | no overflow | 21,764 after six passes | top-route-5 |
| Top setup and hold (global route) | WNS 0 | -619.8 ps at SS, hold -76.7 ps at SS and -60.8 ps at FF | top-route-5 |
| Flat timing | closes | function: setup -680.4 ps at SS, hold -42.9 ps at FF; shift: setup passes, hold -44.8 ps at FF; skew 195.3 ps | top-signoff-2, `make flat-timing` |
| Static IR drop | 3% per rail (2% top, 1% bank) | bank 0.94%; top 11.4% on VDD and 20.2% on VSS at the staging register files | bank-signoff-2, top-signoff-2 |
| Bank power (workload) | | 46.0 mW, 39.1 mW of it in the macros (estimate: macro powers from the specification) | bank-signoff-2 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, routing, LVS and DRC among them; slack, clocks and electrical open (all listed) | bank-signoff-2 |
| Top sign-off | SIGNOFF PASS | 20 checks pass; slack, clocks, electrical, IR, LVS, routing, DRC, macros and levels open on the unfinished route (all listed) | top-signoff-2 |

Figures name their run. F2 is `make function` (`signoff run
signoff/tl1_top.toml --only lock,design,bench,coverage,mutants`) at commit
69bb132, F3 the same at commit 5000c24 (all pass, survivors 9 and 29), F4 the same at commit 5b5bdc1 (all pass, survivor 29); the others are the records in `runs/`. The figures rest on
typical-only SRAM views and are estimates where a path touches a macro.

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
| `top-synth` to `top-gds` (`top-floorplan`, `top-place`, `top-repair`, `top-cts`, `top-groute`, `top-route`, `top-final`) | the top's stages under `build/top`; `TOP_CHANNEL` sets the channel width |
| `early` | `signoff run --early` on the placed bank and the synthesized top |
| `check-floorplan-bank` | floorplan and scan targets of the placed bank, and the same check on a damaged copy |
| `scan-shift`, `reset-x` | scan shift through every chain, and the four-state reset simulation (see the testbench guide) |
| `flat-timing`, `targets` | flat timing across the hierarchy, and the targets that `signoff` does not measure; `-damage` variants run them on bad inputs |
| `clock-tree`, `clock-tree-damage` | the top's tree stage on its own against a placed top, with each tap's insertion delay and the spread between the taps, estimated and (on a routed top) extracted; the same on a missing input and a moved bank, where it must fail |
| `top-cuts` | the cut-line table and the congestion map of a globally routed top |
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
