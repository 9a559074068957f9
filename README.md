# Lewis-RVC

Lewis-RVC is the remote-line victim cache of a server node controller, one per
socket link, in ASAP7 at 1.0 GHz. Dirty lines that a local cache evicts and that
are homed on another socket are parked here, so a re-read does not cross the
link. The cache holds 1,024 lines in 128 sets of eight ways, split over four
hardened bank partitions (`rvc_bank`, two ways each, seven SRAMs each) around a
top (`lewis_rvc`) with the request router, the presence filter, the recall
engine, a writeback buffer in nine register files, and the registers.

![Routed bank partition](doc/images/rvc_bank_routed.png)

The routed bank partition (`rvc_bank`, 125 x 153 um, the layout of run
`bank-clock-bit`, drawn by `make all` at commit `ed5b2f3`):
seven SRAMs in five columns along the north edge, the band of 1,089 repeaters
(the clock repeater bit among them) just below them, logic towards the pins on the south edge. The whole die
(124.956 x 770.58 um, four banks around the spine, run `top-clock-bits`) is
in `doc/images/lewis_rvc_routed.png`, where the M6 and M7 wires over the
banks hide the rest. `doc/images/lewis_rvc_routed_m2.png` draws the same
layout with M1 and M2 alone (`make pictures`): the four banks, the two
channels, and the spine with its nine register files. The global-route
congestion map is in `doc/images/lewis_rvc_congestion.png`, with a marker on
each of the 13 gcell edges that the global route before the clock tree
leaves over capacity; the detailed route of record leaves no router
marker.

**Status.** The layouts of record are those of runs `bank-clock-bit` and
`top-clock-bits` (DEF SHA-256 `d9d766ba32ad` and `a73aa8f5f890`), built by
`make all` from an empty build folder at commit `ed5b2f3`, and their ECO
revision, built on them by `make eco` at commit `6e4de16` (runs
`bank-eco-clock-bits` and `top-eco-resize`, ECO DEFs `c3268ec584c2` and
`d7ce64214e24`). Every bank has a repeater set for the traffic that
crosses it and a clock repeater bit, the clock crosses `u_bank3`,
`u_bank2` and `u_bank1` on those bits, and the bank's SRAM clock branch
has a feed repeater (record "Clock slew at 60 ps: clock repeater bits and
the bank's SRAM branch"). The base revision is signed off at both levels:
`make signoff SIGNOFF_ARGS=--record` (run `clock-bits-signoff`) ends in
`SIGNOFF PASS` for the bank (28 checks) and the top (29 checks), `make
own-checks` passes in full, and the release bars (`signoff run
--release`) pass on the same layouts (runs `bank-release-5`, 29 checks,
and `top-release-3`, 30 checks). The ECO revision is proved equivalent to
the base netlists and run through the whole sign-off: `make signoff-eco
SIGNOFF_ARGS=--record` at commit `6e4de16`, with the pending list of `1392c0a` (run `clock-bits-signoff-eco`,
record "ECO revision of the clock-bit layouts: driver sizing on the
extraction") ends in `SIGNOFF PASS` (29 checks) for the bank and `SIGNOFF OPEN` (29 checks passed) for the
top, open on electrical alone: 2 pins over the tightened 90 ps at SS
(worst `channel_repeater_709/A`, 94.1 ps), none at TT or FF. So the ECO
revision is not signed off at the tightened limits. Every open item
stands in `signoff/pending` with its figure and cause.

**Release 1.0** is the commit on main that first names it in this
paragraph, tagged `release-1.0`. It predates the three RTL fixes, and its
top is the layout of `top-allowance`; its base revision was signed off on
a rebuild from an empty build folder (run `release-1.0-signoff`, record
"Release 1.0: rebuilt from an empty build folder, and signed off again").
The present commit carries the fixes and the new top layout, and is not
tagged.

**RTL freeze.** The RTL was frozen at commit `b069f2c` and reopened for the
repeater set alone, with the top's sign-off electrical report of run
`top-final` as the reason (commits `a1222e9`, `299bd3f` and `87292d2`, the
last taking the register port's held fields into the core clock once they
cross two banks). It was frozen again at commit `87292d2`, and reopened for
three faults found by reading the top's RTL against the interface (commit
`cbf4959`: a read waits behind a queued snoop of its own line, a
duplicate's uncorrectable copy is neither counted nor captured, and the
registers take a reset copy retimed onto `clk` edges; commit `a09f5d3`
moves that reset check into the two units). It is frozen again at commit
`a09f5d3`, and reopened for the core's reset, which asserted between `clk`
edges so that the core's flops could clear at two edges while the registers
sampled them (commit `a3ec898`: every core flop takes a copy retimed onto
`clk` edges, and the register port's held fields and read data have no
reset; commits `1533904` and `1f60af7` start the simulation checks once
they can hold, with the netlist unchanged). It is frozen again at commit
`1f60af7`, and reopened for the clock repeater bits, with our own check of
the clock-path slew limit as the reason (commit `d6336ce`: each bank's bit
`thru_clock_in` to `thru_clock_out`; commit `73c2ca0`: the top clocks its
core and banks through the bits of `u_bank3`, `u_bank2` and `u_bank1`). It
is frozen again at commit `73c2ca0`. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit.

## Targets and results

Figures come from the runs named in `runs/runs.csv`: `bank-clock-bit` (bank)
and `top-clock-bits` (top), both rebuilt byte for byte by `make all` from
an empty build folder at commit `ed5b2f3`, their sign-off
`clock-bits-signoff` and release bars `bank-release-5` and
`top-release-3`, and the ECO revision built on them by `make eco` at
commit `6e4de16` (runs `bank-eco-clock-bits` and `top-eco-resize`) with
its whole sign-off `clock-bits-signoff-eco`. "Sign-off" means
the installed `signoff` command, "flow" the flow's own report on the
extraction that sign-off uses, and "own" one of the project's scripts
(`make own-checks`, `make own-checks-eco`). The ECO revision's limits are
the base revision's with hold uncertainty at 10 ps and data transition at
90 ps.

| Target (requirements) | Limit | Bank base | Top base | Bank ECO | Top ECO | Status |
|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +56.1 ps, sign-off | +62.8 ps, sign-off (banks by their views) | +56.1 ps, sign-off | +32.1 ps, sign-off | met |
| Hold at FF, 5 ps uncertainty (10 ps in the ECO) | WNS >= 0 | +11.2 ps, sign-off | +8.4 ps, sign-off | +6.2 ps, sign-off | +7.8 ps, sign-off | met |
| Flat timing across both levels (own) | WNS >= 0 | | setup +54.0 ps at SS, hold +10.0 ps at FF, both modes | | setup +28.1 ps at SS, hold +6.6 ps at FF, both modes | met |
| Max transition, data (ECO: 90 ps) | 120 ps | 0 pins over, sign-off | 0 pins over, sign-off | 0 pins over 90 ps at SS, TT and FF, sign-off and own | 2 pins over 90 ps at SS (worst 94.1 ps, sign-off; 94.2 ps, own), 0 at TT and FF | open in the ECO |
| Max transition, clock nets | 60 ps | 0 pins over at SS, TT and FF in both modes, own (`make check-slew`; worst 59.6 ps at SS); sign-off passes | 0 pins over at SS, TT and FF in both modes, own (worst 59.2 ps at SS); sign-off's register clock pins at most 35.3 ps | 0 pins over, own (`make check-slew-eco`) | 0 pins over, own | met |
| Line rate, 1:1 workload on a full cache | >= 100 requests per 100 cycles | 100 (`lewis_rvc_tb +test=workload`) | | | | met |
| Read hit, request to response | <= 11 cycles | 8 (`lewis_rvc_tb +test=latency`) | | | | met |
| Utilization (own) | 52% bank, 50% top | 51.4% | 49.8% of the core the banks leave | 51.4% | 50.0% | met |
| Die area (locked ceiling) | 19,100 um2 bank, 96,400 um2 top | 19,095.8 um2 | 96,356.1 um2 | same outline | same outline | met |
| Channels between partitions | <= 12 um | 8 um | | | | met |
| SLVT share of cells (own) | <= 25% | 1.2% | 3.1% | 1.3% | 3.3% | met |
| Hold buffers, share of cell area, every HB cell counted (own) | <= 10% | 3.0% | 4.2% | 3.0% | 4.2% | met |
| Instances changed by the ECO (own) | <= 3% | | | 9 of 18,586 (0.05%) | 653 of 56,087 (1.16%) | met |
| Equivalence of the ECO netlist with the base netlist | proved | | | equivalent (equivalence checker); sign-off equiv passes | equivalent (equivalence checker); sign-off equiv passes | met |
| Static IR drop per rail | 1.0% bank, 2.0% top, 3% summed | 0.52% VDD, 0.50% VSS, sign-off | 1.26% VDD, 1.25% VSS, sign-off; summed with the bank 1.78% and 1.75% | 0.52% VDD, 0.50% VSS, sign-off | 1.26% VDD, 1.25% VSS, sign-off | met |
| Inter-level skew, bank flops against the top's (own bounds) | 62 ps SS, 26 ps FF | | worst mean +9.6 ps SS (`u_bank3`), +17.0 ps FF (`u_bank0`) | | | met |
| Wires over a bank, longest straight piece (own) | <= 100 um | | 0 signal nets over; the control pieces cross by design | | 0 signal nets over | met |
| Router DRC markers | 0 | 0 | 0 | 0 | 0 | met |
| DRC and LVS (sign-off decks) | clean | pass | pass, sign-off | pass | pass, sign-off | met |
| Placed cells, all levels | about 100,000 | 18,579 | 56,074 | 18,584 | 56,367 | 130,390 with four banks (base) |
| Recall-table entries | 13 to 24 | | 13 | | | chosen, record "First synthesis" |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.7%, 99.7%, sign-off | | | met |
| Mutants caught, all and control | sign-off's bars | 96.7%, 100%; at a release the design bench alone 86.7%, 100% (bars 85%, `bank-release-5`) | 96.7%, 90.0%, sign-off; at a release the same (`top-release-3`) | | | met |

The placed cell count is above the planned "about 100,000" of the
requirements. The plan's estimate had 16,000 cells of the top's own logic and
21,000 a bank. Synthesized, the top's own logic is about 28,700 cells (the
scan flops and the wide port registers that the estimate left out); the top
places about 2,100 channel repeaters, 2,200 tie cells with their buffers on
the unused repeater inputs, and about 17,000 buffers for its long spine nets
and ports. With the repeater set and the clock repeater bit, each bank places 18,579 cells. Nothing was
padded or cut to meet the figure, and the corrected planned size is the one
in the table.

Sign-off runs. Both levels' records are from `make signoff
SIGNOFF_ARGS=--record` at commit `ed5b2f3` on the build of `make all` from
an empty build folder (run `clock-bits-signoff`, record "Clock slew at
60 ps: clock repeater bits and the bank's SRAM branch"). The bank took 11
minutes and the top 88, most of it the top's per-port search (clock, SDC,
constrained and exception checks). The release bars (`signoff run
--release`, which counts only the design's own bench for its mutants and
compares every figure with `runs/signoff.csv`) pass on the same build, run
one after the other: the bank in `bank-release-5` (29 checks, 11 minutes)
and the top in `top-release-3` (30 checks, 81 minutes, its levels check
reading the bank's release run). The top's bench catches 86.7% of the
bank's mutants over all modules and all of its control mutants, and 96.7%
and 90.0% of the top's (bars 85% and 70%).

Clock insertion delay and skew between the levels (own, `make
inter-level-skew` in `clock-bits-signoff`): every bank's flops are reached
within the bounds (62 ps at SS, 26 ps at FF); the worst mean offset is
9.6 ps after the top's flops at SS (`u_bank3`) and 17.0 ps after them at
FF (`u_bank0`). Flat timing across the boundary is met (setup +54.0 ps at
SS, hold +10.0 ps at FF).

ECO revision. Both levels start from their routed layouts and their own
extraction, with the clock tree, registers, macros and pins frozen. The
first round routes again, with a free track either side on M6 and M7, the
wires that read over 90 ps at a far pin while their driver meets the
limit, and repairs slew, then hold, with buffers and sizes. The bank takes
one round, which changes 9 of 18,586 instances (0.05%). The top takes two more, which
start from the round before, routed, and its extraction, and only size
drivers up: each driver of a pin within 2% of its limit at SS, a bank
pin's limit being its view's (89.1 to 89.5 ps on the repeater set's
inputs), is sized within its family and threshold voltage, timed on that
extraction, keeping hold and its own inputs, and only its nets are routed
again (`flow/eco/resize_drivers.tcl`). The flow's count of pins over the
limits at SS falls from 138 at the start to 13, 7 and 2, and our own
check's (`make check-slew-eco`) from 20 after the first round to 7 and 2
(record "ECO revision of the clock-bit layouts: driver sizing on the
extraction"). The two pins left are the far ends of about 95 um of wire
across the next bank from a bank output, `channel_repeater_709/A` (94.2 ps,
from `u_bank2/thru_away_out[337]`) and `channel_repeater_1879/A` (91.8 ps,
from `u_bank1/thru_away_out[266]`): their driver is inside the frozen bank,
and no buffer can stand over the bank. The top's ECO changes 653 of 56,087
instances (1.16%) against the base layout. Both ECO netlists are proved equivalent to their
base netlists by the equivalence checker. The whole sign-off
(`clock-bits-signoff-eco`) ends in `SIGNOFF PASS` for the bank, 29
checks, in 11 minutes (setup +56.1 ps at SS, hold +6.2 ps at FF with 10 ps
of uncertainty, power 52.2 mW, IR drop 0.52% VDD and 0.50% VSS, no pin
over 90 ps at any corner, clock pins included), and in `SIGNOFF OPEN` for
the top, 29 checks passed, in 125 minutes beside other runs: setup
+32.1 ps at SS, hold +7.8 ps at FF, power 278.8 mW (each bank counted with
its own ECO run), IR drop 1.26% VDD and 1.25% VSS, coverage, mutants, the
per-port clock, SDC, constrained and exception checks, drc, lvs and levels
pass; electrical is open with the two pins above at SS
(`channel_repeater_709/A` 94.1 ps and `channel_repeater_1879/A` 91.8 ps),
none at TT (86.9 ps) or FF (84.3 ps). `make own-checks-eco` passes but for
those two pins of `make check-slew-eco`: flat timing +28.1 ps setup at SS
and +6.6 ps hold at FF in both modes, SLVT 1.3% and 3.3%, HB 3.0% and
4.2%, utilization 51.4% and 50.0%, and no signal net over 100 um across a
bank. The configurations
`signoff/rvc_bank_eco.toml` and `signoff/lewis_rvc_eco.toml` hold the
project's own copy of the locked limits of each level with the ECO's two
changes (hold uncertainty 10 ps, data transition 90 ps), since a
configuration cannot override a locked value.

Layouts of record. The bank and the ECO stages are built at 4 threads
(`BANK_CORES`, `ECO_CORES`) and the top at the `NUM_CORES` of the command
line, 8 by default. Detailed placement and routing depend on the thread
count, so a rebuild repeats these layouts exactly only at the same counts.
`make all` from an empty build folder at commit `ed5b2f3` gave the bank's
and the top's layouts of record byte for byte as their first builds
(`bank-clock-bit`, `top-clock-bits`); the ECO stages of commit `6e4de16`
ran on that build (`top-eco-resize`), and the bank's ECO gave the same DEF
as before. The SHA-256 of every hand-off DEF stands in
`doc/integration_tables.rst`. Every ECO script in the tree runs in the
layouts of record. A full repair in a later round of the top's ECO (the
second round of run `top-eco-spaced`, commit `0e8cf5d`) still runs with
`ECO_LATER_ROUND_SETTINGS=ECO_SPACED_SLEW=90` on make's command line; no
layout of record uses it.

What is closed: the specification with the second review's six cases and the
revision-2 review (R18 to R22), the protocol models, the full-size RTL with
the repeater set, the three fixes, the retimed core reset and the clock
repeater bits, both testbenches passing every run, each fix's test failing
on its planted fault (`make bench-fails`), full scan at both levels (chains
stitched by location through the repeaters, balanced within 0.1%, a chain
walk and a shift simulation of the routed netlists), the whole sign-off of
both levels of the base revision on the layouts of record
(`clock-bits-signoff`), the release bars on the same layouts
(`bank-release-5`, `top-release-3`), every own check of the base revision
(flat timing, inter-level skew, shares, reset, scan, wires over the banks,
pin slew against the SDC's limits), static IR drop, die area, DRC, LVS and
crossing lengths, both levels routed to GDS with no router marker, the
ECO revision built by make at both levels, proved equivalent and run
through the whole sign-off (`clock-bits-signoff-eco`: the bank signed off, the top open on two pins at the tightened slew limit), the
hand-off views of both revisions and levels with their SDC check (`make
handoff`, `make check-handoff-sdc`, run `handoff-sdc-clock-bits`,
`doc/integration.rst`), and the rebuild of every base result from an empty
build folder with the same layouts (`make all` at `ed5b2f3`).

What is open (all in `signoff/pending`):

- The scan order by clock leaf (finding F7) is not in the layout of record.
  Its first version broke a functional path; repaired, it halved the top's
  HB cells on the earlier layout and passed gate-level simulation,
  equivalence, the chain walk and the shift simulation (runs
  `scan7-reorder` and `scan7-reorder-exit`, record "Top: scan order by clock
  leaf, repaired"). Ending each stretch at its exit kept flat setup at
  +43.9 ps, but the plain flow then left one router marker, and the layout
  of record keeps the stitch order.
- The ECO top's data transition at the tightened 90 ps
  (`lewis_rvc_eco:electrical`): 2 pins over at SS, the far ends of two
  bank outputs' wires across the next bank (above, "ECO revision").

Misses of our own checks (by the names of `make
check-slew-eco`, run `clock-bits-signoff-eco`):

- `lewis_rvc_eco:electrical:slew/func/SS` and `.../shift/SS`: 2 pins over
  (`channel_repeater_709/A` 0.0942 ns and `channel_repeater_1879/A`
  0.0918 ns, at most 0.09), none on a clock path; TT and FF pass.
- Every other item of `make check-slew` and `make check-slew-eco` passes at
  both levels. The worst clock pins at SS are the outputs of the BUFx8
  beside an SRAM or register file clock pin, 59.6 ps in the bank and
  59.2 ps in the top, so the margin there is under 1 ps.

Known weaknesses found in this work and not fixed: the shared tie cells of
the unused repeater inputs (70 after placement) are taken apart again by
repair, so the final top has one tie cell and one BUFx8 for each tied input
(about 4,300 cells, no effect on function); in the shift mode the timer used
by the flow and the hand-off passes no clock edge through a clock gate whose
test enable is held at 1, so its reports leave the registers behind the gates
untimed there (sign-off times them); the delay chains on the banks' clock
pins aim by a lateness measured on one earlier routed top, which a new
placement may not repeat; the top's ECO depends on the detailed router,
which reroutes wires beside the nets that a round changes, so a round can
raise a neighbour's slew (the sizing rounds catch what they then read over
the limit, and the last round's own changes are timed on the extraction
before it); the top's
global route after the tree ends with 1 gcell edge over capacity, and 2
after repair, each with free tracks on its layer (13 in the route of the
placed top before the tree), which the detailed route absorbed with no
marker; and the aimed part of `counter_reset` confirms a read miss, a
snoop hit or a snoop miss at the reset edge only by its response being
dropped, which catches an aim one edge late but not one edge early (the
random trials before it cover those kinds too), and it does not see an
event register that keeps sampling during the reset, since the core holds
its reset for three edges or more.

Surviving mutants: in the top, the three argued in the plan's verification
section to be invisible at the ports. One of them, `count[0]` stuck at 0 in
the eviction buffer's `count == 2'd2` (survivor 11 of `top-release-3`),
is proved equivalent by `make mutant-proofs`, part of `make check`: the
buffer's count never reaches 3 after a reset given its pop rule, and the
top keeps that rule (plan, verification section, "Mutants"); sign-off does
not read that proof and still counts it. The other two, in the presence
filter, rest on the plan's argument alone. At a release only the bank's design
bench counts, which is the top's bench. It catches 26 of the 30 bank mutants
drawn over all modules and all 20 in control logic (86.7% against the bar of
85%, runs `release-bench` to `bank-release-5`). The four it cannot see are a register address
bit that the top ignores, an inverted bit of the south nets that two banks
invert back, the reset value of the bank's presence count, which no valid
report carries, and a term of the bank's spill rule that the router's fill
rules make redundant. The bank's own bench catches the first three.

## Documents

- `doc/plan.rst`: the specification and plan (units, pipeline, clocking,
  partitions, floorplan, budgets, scan chains and verification).
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/protocol_model.rst`: the Murphi models of the protocol and what they
  decided.
- `doc/design_review.rst`: the review findings (R1 to R22) and the tests or runs
  that cover them.
- `doc/integration.rst`: notes for chip integration and the hand-off views
  (`build/handoff/`), with tables generated from the built views.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, rumur (for `make model`),
the tools named in `tools/README.rst`, and the installed `signoff` command,
which is the project's sign-off. Make `build/` a link to a folder outside the
checkout if results should survive a new checkout. Each stage runs again only
when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make` | both levels of both revisions from RTL to GDS, and their hand-off views (`make handoff`) |
| `make handoff` | the hand-off views of the base and ECO revisions at both levels, one folder each: `build/handoff/REVISION/LEVEL` (`base` or `eco`, `lewis_rvc` or `rvc_bank`), with the database (`.odb` and DEF), GDS, netlist, SPEF for SS, TT and FF (one extraction under three names, since the kit has one set of RC rules), SDC for `func` and `shift` written by the timer from `constraints/`, LEF, Liberty for SS, TT and FF, and a `MANIFEST.txt` of every file and the stage that made it; `make handoff-base` and `make handoff-eco` build one revision |
| `make check-handoff-sdc` | times each hand-off folder's layout with the project's constraints and with its written SDC, in both modes, and fails where the two differ (25 minutes in run `handoff-sdc-rtl-fixes`; `HANDOFF_CHECK=base/rvc_bank` picks folders) |
| `make integration-tables` | after `make handoff`, the generated tables of `doc/integration.rst` (`doc/integration_tables.rst`) from the hand-off folders |
| `make signoff` | `make handoff-base`, then the whole sign-off of the bank and of the top, one at a time, then `make own-checks` (about two hours in run `clock-bits-signoff`, most of it the top's per-port search; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | flat timing, inter-level skew, the four-state reset simulation, the scan chain walk and shift simulation, the utilization, SLVT and hold-buffer shares, and the longest straight wire of each signal net over a bank (at most 100 um) |
| `make check` | the test command, which CI runs (below) |
| `make bench` | every run of both testbenches in the simulator |
| `make bench-fails` | each planted RTL fault of `tests/cases` (a read sent past a queued snoop of its line, a duplicate's line UE counted, the core on its unretimed reset, the register port's held fields cleared by its reset) with the top bench's run that must catch it |
| `make model` | the Murphi models of the protocol (outside CI, about 2 minutes) |
| `make views-bank`, `make views-top` | one level to routed GDS and its views |
| `make eco` | the ECO revision of both levels from their routed layouts, with its views (under `build/rvc_bank_eco/` and `build/lewis_rvc_eco/`); `make` runs it after the base revision |
| `make signoff-eco` | `make eco`, then the whole sign-off of both ECO levels, then `make own-checks-eco` (instances changed against the base layout, at most 3%; equivalence with the base netlists; shares; flat timing; wires over the banks) |
| `make pictures` | layout pictures into `doc/images/`: the placed bank, the top's floorplan and spine, and the routed top with M1 and M2 alone (the routed pictures of both levels and the congestion map come from their stages) |

`make check` runs, each step with its own log under `build/check/`: sign-off's
lock, design, bench, mutant and coverage checks at both levels; the planted
RTL faults of `make bench-fails`; the bank's flow
through placement, which fails on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply; the scan chain walk on the
placed bank and its planted broken chain; the equivalence proof of that placed
netlist against the RTL; `signoff run --early` at both levels; the floorplan
check and its planted failing case; the planted failing case of the share check;
the four-state reset simulation and its planted failing case; and the planted
failing cases of the inter-level skew check, the check of wires over the banks
and the count of the instances that an ECO changes; and the proof that the
eviction buffer's surviving mutant is equivalent, with its two planted
failing cases. It ends with the line
`checks: N passed, N failed`.
