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
`make all` from an empty build folder at commit `ed5b2f3`. Every bank has a
clock repeater bit, the clock crosses `u_bank3`, `u_bank2` and `u_bank1` on
those bits, and the bank's SRAM clock branch has a feed repeater (record
"Clock slew at 60 ps: clock repeater bits and the bank's SRAM branch").
`make signoff SIGNOFF_ARGS=--record` on that build (run
`clock-bits-signoff`) ends in `SIGNOFF PASS` for the bank (28 checks) and
the top (29 checks), `make own-checks` passes in full, and our own slew
check (`make check-slew`: every pin against the SDC's limits, 60 ps on clock
paths, both modes, SS, TT and FF) passes all twelve items of each level.
The figures of the paragraphs and table below that name earlier runs are of
the layouts before the clock bits, unless the table names
`clock-bits-signoff`. The ECO revision was built again on the new layouts
but has had no whole sign-off run on them.

Revision 2 (a repeater set in every bank for the traffic that
crosses it) is built at both levels. The top was laid out again after three
RTL fixes (a read waits behind a queued snoop of its own line, a
duplicate's uncorrectable copy is neither counted nor captured, and the
registers take a reset copy retimed onto `clk` edges; record "Three RTL
fixes in the top: laid out again and signed off"), and once more after
every core flop was given a reset asserted on `clk` edges (record "The
core's reset retimed onto clock edges: the top laid out again and signed
off"); the bank is unchanged. The base revision is signed off at both
levels on the layouts of record: `make signoff SIGNOFF_ARGS=--record` at
commit `4f33fc0` (run `counter-reset-signoff`, the bench of this commit)
ends in `SIGNOFF PASS` for the bank (28 checks) and the top (29 checks),
`make own-checks` passes in full, and `runs/signoff.csv` records both. The
release bars (`signoff run --release`) pass on the same layouts and bench
(runs `bank-release-4`, 29 checks, and `top-release-2`, 30 checks, both
`SIGNOFF PASS`). The ECO revision is built at both levels,
proved equivalent, and run through the whole sign-off: `make signoff-eco
SIGNOFF_ARGS=--record` at commit `f41cc14` on a rebuild of the layouts of
record (run `retimed-reset-signoff-eco-2`) ends in `SIGNOFF OPEN` at both
levels, 28 checks passed at each: the bank on one pin of its frozen SRAM
clock trunk (114.7 ps at SS against the tightened 90 ps), the top on 12
pins over the tightened 90 ps at SS (worst 97.7 ps; TT and FF pass) and on
its levels check, which reads the bank's run. `make own-checks-eco` passes
in full. So the ECO revision is not signed off at the tightened limits. Every open item stands in `signoff/pending` with its
figure and cause.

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
`1f60af7`. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit.

## Targets and results

Figures come from the runs named in `runs/runs.csv`: `bank-repeaters` (bank,
layout of commit `00271f7`, rebuilt byte for byte by `make` from an empty
build folder several times, last in `rebuild-retimed-reset-2`),
`top-retimed-reset` (top, RTL of `a3ec898`, built at 8 threads), the
sign-off `counter-reset-signoff` of both levels on these layouts (commit
`4f33fc0`; `retimed-reset-signoff` at `f53a801` gave the same figures),
and the ECO runs `bank-eco-record-3` (bank) and
`top-eco-retimed-reset` (top, the ECO of `top-retimed-reset` with the
settings of record), with their whole sign-off `retimed-reset-signoff-eco-2`
(commit `f41cc14`). "Sign-off" means
the installed `signoff` command, "flow" the flow's own report on the
extraction that sign-off uses, and "own" one of the project's scripts
(`make own-checks`, `make own-checks-eco`). The ECO revision's limits are
the base revision's with hold uncertainty at 10 ps and data transition at
90 ps.

| Target (requirements) | Limit | Bank base | Top base | Bank ECO | Top ECO | Status |
|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +56.1 ps, sign-off (`clock-bits-signoff`) | +62.8 ps, sign-off (`clock-bits-signoff`, banks by their views) | +59.8 ps, sign-off (layout before the clock bits) | +18.6 ps, sign-off (layout before the clock bits) | met |
| Hold at FF, 5 ps uncertainty (10 ps in the ECO) | WNS >= 0 | +11.2 ps, sign-off (`clock-bits-signoff`) | +8.4 ps, sign-off (`clock-bits-signoff`) | +5.7 ps, sign-off (layout before the clock bits) | +2.9 ps, sign-off (layout before the clock bits) | met |
| Flat timing across both levels (own) | WNS >= 0 | | setup +54.0 ps at SS, hold +10.0 ps at FF, both modes (`clock-bits-signoff`) | | setup +27.6 ps at SS, hold +6.6 ps at FF, both modes (new ECO, own) | met |
| Max transition, data (ECO: 90 ps) | 120 ps | 0 pins over, sign-off; 14 over 90 ps (flow) | 0 pins over, sign-off; 0 over 120 ps (flow) | 0 signal pins over 90 ps (flow); sign-off fails on one clock-tree pin | 12 pins over 90 ps at SS (worst 97.7 ps), 0 at TT and FF, sign-off | open in the ECO |
| Max transition, clock nets | 60 ps | 0 pins over at SS, TT and FF in both modes, own (`make check-slew`, `clock-bits-signoff`; worst 59.6 ps at SS); sign-off passes | 0 pins over at SS, TT and FF in both modes, own (worst 59.2 ps at SS); sign-off's register clock pins at most 35.3 ps | 0 pins over, own (`make check-slew-eco`) | 0 clock pins over, own; 20 signal pins over 90 ps at SS | met (base) |
| Line rate, 1:1 workload on a full cache | >= 100 requests per 100 cycles | 100 (`lewis_rvc_tb +test=workload`) | | | | met |
| Read hit, request to response | <= 11 cycles | 8 (`lewis_rvc_tb +test=latency`) | | | | met |
| Utilization (own) | 52% bank, 50% top | 51.5% | 49.3% of the core the banks leave | 51.5% | 49.5% | met |
| Die area (locked ceiling) | 19,100 um2 bank, 96,400 um2 top | 19,095.8 um2 | 96,288.6 um2 | same outline | same outline | met |
| Channels between partitions | <= 12 um | 8 um | | | | met |
| SLVT share of cells (own) | <= 25% | 1.0% | 1.6% | 1.1% | 1.7% | met |
| Hold buffers, share of cell area, every HB cell counted (own) | <= 10% | 2.7% | 4.1% | 2.7% | 4.1% | met |
| Instances changed by the ECO (own) | <= 3% | | | 49 of 18,323 (0.27%) | 723 of 54,613 (1.32%) | met |
| Equivalence of the ECO netlist with the base netlist | proved | | | equivalent (equivalence checker); sign-off equiv passes | equivalent (equivalence checker); sign-off equiv passes | met |
| Static IR drop per rail | 1.0% bank, 2.0% top, 3% summed | 0.70% VDD, 0.68% VSS, sign-off | 1.26% VDD, 1.25% VSS, sign-off; summed with the bank 1.96% and 1.93% | 0.70% VDD, 0.68% VSS, sign-off | 1.26% VDD, 1.25% VSS, sign-off | met |
| Inter-level skew, bank flops against the top's (own bounds) | 62 ps SS, 26 ps FF | | means -10.8 ps SS (`u_bank3`), +19.7 ps FF (`u_bank0`) | | | met |
| Wires over a bank, longest straight piece (own) | <= 100 um | | 0 signal nets over; the control pieces cross by design | | 0 signal nets over | met |
| Router DRC markers | 0 | 0 | 0 | 0 | 0 | met |
| DRC and LVS (sign-off decks) | clean | pass | pass, sign-off | pass | pass, sign-off | met |
| Placed cells, all levels | about 100,000 | 18,316 | 54,600 | 18,346 | 54,999 | 127,864 with four banks (base) |
| Recall-table entries | 13 to 24 | | 13 | | | chosen, record "First synthesis" |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.7%, 99.7%, sign-off | | | met |
| Mutants caught, all and control | sign-off's bars | 96.7%, 100%; at a release the design bench alone 86.7%, 100% (bars 85%, `bank-release-4`) | 96.7%, 90.0%, sign-off; at a release the same (`top-release-2`) | | | met |

The placed cell count is above the planned "about 100,000" of the
requirements. The plan's estimate had 16,000 cells of the top's own logic and
21,000 a bank. Synthesized, the top's own logic is about 28,700 cells (the
scan flops and the wide port registers that the estimate left out); the top
places about 2,100 channel repeaters, 2,200 tie cells with their buffers on
the unused repeater inputs, and about 17,000 buffers for its long spine nets
and ports. With the repeater set, each bank places 18,316 cells. Nothing was
padded or cut to meet the figure, and the corrected planned size is the one
in the table.

Sign-off runs. Both levels' records are from `make signoff
SIGNOFF_ARGS=--record` on the build of this layout, rebuilt byte for byte
from an empty build folder on a new machine (runs `rebuild-retimed-reset-2`
and `counter-reset-signoff`, record "The core's reset retimed onto clock
edges: the top laid out again and signed off"). The bank's layout is that
of `bank-repeaters`, and the top's that of `top-retimed-reset`. The bank
took 5 minutes and the top 43, most of it the top's per-port search (clock,
SDC, constrained and exception checks), beside the hand-off SDC check.
Every recorded figure is as in the run before the bench gained the aimed
counter resets (`retimed-reset-signoff`). Top setup at SS is +21.5 ps,
29 ps less than on the layout before (`rtl-fixes-signoff`, +50.3 ps); the
flow's report puts its worst path on the input `rdrsp_ready` into the
recall engine's read queue, whose capture clock arrives 82 ps before the
leaf that the port's budget counts from. The release bars (`signoff run
--release`, which counts only the design's own bench for its mutants and
compares every figure with `runs/signoff.csv`) pass on the layouts of
record, run one after the other on the same build: the bank in
`bank-release-4` (29 checks, 5 minutes) and the top in `top-release-2` (30
checks, 44 minutes, its levels check reading the bank's release run). The
top's bench catches 86.7% of the bank's mutants over all modules and all
of its control mutants, and 96.7% and 90.0% of the top's (bars 85% and
70%).

Clock insertion delay and skew between the levels (own, `make
inter-level-skew` on `top-retimed-reset` with `bank-repeaters`, in
`counter-reset-signoff`): every bank's flops are reached within the bounds
(62 ps at SS, 26 ps at FF); the worst mean offset is 10.8 ps before the
top's flops at SS (`u_bank3`) and 19.7 ps after them at FF (`u_bank0`).
Each bank's delay chain is chosen on placement estimates and aims early by
the lateness that the routed top of `top-port-buffers` showed against
them, 4 to 35 ps (record "Top: bank clock chains aimed by the routed
lateness, and one more row pair"). Flat timing across the boundary is met
(setup +14.7 ps at SS, hold +10.5 ps at FF).

ECO revision. On the top of record the ECO (run `top-eco-retimed-reset`,
the same stages and settings) changes 723 of 54,613 instances (1.32%) and
takes the flow's count of pins over the tightened limits at SS from 195 to
12 (4 clock pins of the frozen tree, 3 channel repeater or buffer inputs
behind macro outputs, 5 wires across a bank; worst 97.9 ps). Its whole
sign-off (`retimed-reset-signoff-eco-2`, commit `f41cc14`, 41 minutes
for the top) ends in `SIGNOFF OPEN` with 28 checks passed: setup +18.6 ps
at SS, hold +2.9 ps at FF, power 278.7 mW (each bank counted with its own
ECO run's 52.22 mW), IR drop 1.26% VDD and 1.25% VSS, coverage 99.7% of
lines and branches, mutants 96.7% and 90.0%, the per-port clock, SDC,
constrained and exception checks, drc and lvs pass; electrical is open
with 12 pins over 90 ps at SS (worst `_49007_/B1`, 97.7 ps, then
`rebuffer7378/A`, 94.2 ps), none at TT (87.8 ps) or FF (85.0 ps), and
levels is open because the bank's ECO run is `SIGNOFF OPEN`. `make
own-checks-eco` passes: both ECO netlists equivalent to their base
netlists (equivalence checker), flat timing +16.6 ps setup at SS and
+3.0 ps hold at FF in both modes, SLVT 1.7%, HB 4.1%, utilization 49.5%,
and no signal net over 100 um across a bank. The rest of this paragraph
is of the ECO on the earlier top (runs
`bank-eco-record-3` and `top-eco-rtl-fixes`, records "ECO
revision of the repeater-set layouts", "Top ECO: spaced wires over the banks
and a second round" and "Three RTL fixes in the top: laid out again and
signed off"). The bank's ECO changes 49 of 18,323 instances (0.27%), mends
every signal pin over 90 ps and keeps hold at +5.7 ps at FF with 10 ps of
uncertainty; its whole sign-off runs end in `SIGNOFF OPEN`, 28 checks passed
and electrical open on one pin of the frozen SRAM clock trunk
(`sram_clock_trunk/A`, 114.7 ps at SS against 90 ps), the last of them
(`rtl-fixes-signoff-eco`) with the bank bench's `thru` run in its
configuration, as in the base bank's. The top's ECO routes again, with a
free track either side on M6 and M7, the wires that read over 90 ps at a far
pin while their driver meets the limit, and repairs slew, then hold, in one
round. On `top-rtl-fixes` it changes 519 of 55,773 instances (0.93%) and
leaves 12 pins over the tightened limits at SS on the flow's report (111 at
the start): 4 clock pins of the frozen tree, 3 channel repeater inputs
behind a bank's thru output and 5 far pins of the repeater set's wires over
the near banks. Setup is +32.1 ps at SS and hold +2.7 ps at FF on the
flow's report, and flat timing +37.7 ps and +5.1 ps. Both ECO netlists were
proved equivalent to their base netlists by the equivalence checker. The
whole sign-off run of the top's ECO (`rtl-fixes-signoff-eco`, 41 minutes)
ends in `SIGNOFF OPEN` with 28 checks passed: setup +48.6 ps at SS and hold
+3.4 ps at FF, power 279.1 mW (each bank counted with its own ECO run's
52.28 mW), IR drop 1.53% VDD and 1.50% VSS, the per-port clock, SDC,
constrained and exception checks, drc and lvs pass; electrical is open with
12 pins over their limit at SS and 2 at TT (worst
`u_bank2/thru_toward_in[459]`, 96.8 ps; nine are repeater-set pins whose
limit in the bank's view is 89.1 to 89.5 ps), and levels is open because
the bank's ECO run is `SIGNOFF OPEN`. On the layout before the RTL fixes
the same ECO left 22 pins over at SS, 5 at TT and 3 at FF (run
`clean-checkout-eco`). The configurations `signoff/rvc_bank_eco.toml` and
`signoff/lewis_rvc_eco.toml` hold the project's own copy of the locked
limits of each level with the ECO's two changes (hold uncertainty 10 ps,
data transition 90 ps), since a configuration cannot override a locked
value.

Layouts of record. The bank and the ECO stages are built at 4 threads
(`BANK_CORES`, `ECO_CORES`) and the top at the `NUM_CORES` of the command
line, 8 by default. Detailed placement and routing depend on the thread
count, so a rebuild repeats these layouts exactly only at the same counts.
The bank's layouts were rebuilt byte for byte several times, last by `make`
from an empty build folder in this build (DEF SHA-256 `a597587a08ef`, ECO
`a165e73a1775`). The top's layout of record was built by `make` on the RTL of the
retimed core reset (DEF `0775e2dda3cc`, ECO `f69dcf21d052`, run
`top-retimed-reset`), and again, byte for byte, by `make` from an empty
build folder on a new machine at commit `f53a801` in 27 minutes, with all
four DEFs those of record and the pictures that it draws unchanged pixel
for pixel (run `rebuild-retimed-reset`), and once more on another new
machine at commit `f73fc6f` in 17 minutes (run `rebuild-retimed-reset-2`).
The SHA-256 of every hand-off DEF stands in `doc/integration_tables.rst`.
No ECO script or metal patch of the earlier top was left unused: `make`
ran every ECO stage again on the new layout with the same settings.

What is closed: the specification with the second review's six cases and the
revision-2 review (R18 to R22), the protocol models, the full-size RTL with
the repeater set, the three fixes and the retimed core reset, both testbenches passing every run,
each fix's test failing on its planted fault (`make bench-fails`), full
scan at both levels (chains stitched by location through the repeaters,
balanced within 0.1%, a chain walk and a shift simulation of the routed
netlists), the whole sign-off of both levels of the base revision on the
layouts of record (`counter-reset-signoff`), the release bars on the same
layouts (`bank-release-4`, `top-release-2`), every own check of
the base revision (flat timing, inter-level skew, shares, reset, scan,
wires over the banks), the top's signal slew, static IR drop, die area, DRC,
LVS and crossing lengths, both levels routed to GDS with no router marker,
the ECO revision built by make at both levels and run through the whole
sign-off (`retimed-reset-signoff-eco-2`: proved equivalent, every own ECO
check passing, open only on slew at the tightened limit and on levels),
and the hand-off views of both revisions and
levels with their SDC check (`make handoff`, `make check-handoff-sdc`, run
`handoff-sdc-retimed-reset-2`, `doc/integration.rst`), and the rebuild of every
result from an empty build folder with the same layouts
(`rebuild-retimed-reset-2`).

What is open (all in `signoff/pending`):

- The scan order by clock leaf (finding F7) is not in the layout of record.
  Its first version broke a functional path; repaired, it halved the top's
  HB cells on the earlier layout and passed gate-level simulation,
  equivalence, the chain walk and the shift simulation (runs
  `scan7-reorder` and `scan7-reorder-exit`, record "Top: scan order by clock
  leaf, repaired"). Ending each stretch at its exit kept flat setup at
  +43.9 ps, but the plain flow then left one router marker, and the layout
  of record keeps the stitch order.
- The ECO revision on the new layouts has had no whole sign-off run
  (`make signoff-eco`); its earlier run (`retimed-reset-signoff-eco-2`) was
  on the layouts before the clock bits.

Known issues (misses of our own checks, by the names of `make check-slew`
and `make check-slew-eco`, run `clock-bits-signoff`):

- `lewis_rvc_eco:electrical:slew/func/SS` and `.../shift/SS`: 20 pins over
  (worst `load_slew29726/A` 0.1185 ns and `_49238_/B1` 0.1144 ns, at most
  0.09), none on a clock path.
- `lewis_rvc_eco:electrical:slew/func/TT` and `.../shift/TT`: 1 pin over
  (`u_bank2/thru_toward_in[475]` 0.0894 ns, at most 0.0893, the bank view's
  limit).
- The base levels' items `rvc_bank:electrical:slew/{func,shift}/{SS,TT,FF}`
  and `lewis_rvc:electrical:slew/{func,shift}/{SS,TT,FF}` all pass. The
  worst clock pins at SS are the outputs of the BUFx8 beside an SRAM or
  register file clock pin, 59.6 ps in the bank and 59.2 ps in the top,
  so the margin there is under 1 ps.

Known weaknesses found in this work and not fixed: the shared tie cells of
the unused repeater inputs (70 after placement) are taken apart again by
repair, so the final top has one tie cell and one BUFx8 for each tied input
(about 4,300 cells, no effect on function); in the shift mode the timer used
by the flow and the hand-off passes no clock edge through a clock gate whose
test enable is held at 1, so its reports leave the registers behind the gates
untimed there (sign-off times them); the delay chains on the banks' clock
pins aim by a lateness measured on one earlier routed top, which a new
placement may not repeat; the top's ECO depends on the detailed router,
whose rerouting of wires that the ECO did not change made a second round
worse on the earlier layout and moved a frozen clock piece; the top's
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
the eviction buffer's `count == 2'd2` (survivor 10 of `rtl-fixes-signoff`),
is proved equivalent by `make mutant-proofs`, part of `make check`: the
buffer's count never reaches 3 after a reset given its pop rule, and the
top keeps that rule (plan, verification section, "Mutants"); sign-off does
not read that proof and still counts it. The other two, in the presence
filter, rest on the plan's argument alone. At a release only the bank's design
bench counts, which is the top's bench. It catches 26 of the 30 bank mutants
drawn over all modules and all 20 in control logic (86.7% against the bar of
85%, runs `release-bench`, `bank-release-3` and `bank-release-4`). The four it cannot see are a register address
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
| `make signoff` | `make handoff-base`, then the whole sign-off of the bank and of the top, one at a time, then `make own-checks` (47 minutes in run `counter-reset-signoff`, most of it the top's per-port search; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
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
