# Mallorca-ESM sampler

Mallorca-ESM is the ASE noise sampler of an optical quantum random number
generator, built on IHP SG13G2 at 133 MHz. Eight time-interleaved 8-bit
converter lanes deliver one 64-bit window every cycle (1.064 GS/s). The block
corrects each lane for offset and gain, tracks offset, gain and sampling skew
with closed loops, sends the corrected stream to the conditioner with a fixed
latency of five cycles, and gathers the statistics for a min-entropy bound: a
256-bin histogram per lane with its largest bin, and the autocorrelation of the
interleaved stream at lags 0 to 15. It is hardened in two levels: the top
`esm_sampler`, with ten SRAMs, and four copies of the correlator tile
`esm_tile`.

![Routed top: SRAM rows north and south, the four tiles in one row, the front end at the west end](runs/images/esm_sampler_final.png)

## Status

The design is not signed off, because one target of the specification is
missed: the clock insertion delay is 3.607 ns against the 3.0 ns budget for
the chip. Every other target is met in the last closing run, closing-10
(commit 749f861), as its checks measure it. closing-10 is closing-9, a
`make signoff` from an empty build folder at commit 5e2b847, with an ECO
stage that gives one gate a diode at each input. Under the only supply feed
that the LEF allows, the top's share of the IR drop is exceeded (see the
known limitations). closing-10 gave:

- `esm_tile`: **SIGNOFF PASS**, 28 checks. Setup +0.229 ns, hold +0.110 ns.
- `esm_sampler`: **SIGNOFF PASS**, 30 checks. Setup +0.224 ns at the slow
  corner, hold +0.104 ns at the fast corner.
- The project's own checks: the four-state runs, the scan shift through every
  chain, flat timing, the final layout checks, the summed IR drop, the idle
  power and the strict antenna check pass. The insertion-delay check fails.

closing-9 is the first run with a diode at every SRAM input. The layout of
closing-7 and closing-8 broke the antenna rule on an SRAM address net (a
cumulative ratio of 234 on Metal4 against 200), which neither the sign-off
command, `check_antennas` nor the kit's antenna deck shows. The strict
antenna check (`make antenna-strict`) counts a driver or diode only from the
metal that joins it. In closing-9 it found no fault at a macro edge and one
gate input of an ordinary net at 200.2, which `check_antennas` reads at
199.49. The ECO stage of closing-10 gives that gate its diodes, and the
check then finds no item.

Release 1.3 is commit 747a6f3, on closing-7's outputs (the release record
*release-1.3*). The earlier releases are commits 4aceb98 (release-1.0, on
closing-1), 70ac3c1 (release-1.1, on closing-3) and 0198f64 (release-1.2, on
closing-6). The repository carries no git tags for them.

## Runs behind the figures

| run | commit | started from | result |
|---|---|---|---|
| closing-3 | 4209c9d | an empty build folder | both levels to GDS; the tile's figures, and the top's floorplan, come from it |
| top-cts-4 | 6be1c78 | closing-3's placement | the top's tree stage, route and ECO stage |
| closing-7 | cbfe16e | top-cts-4's ECO stage and closing-3's tile, whose stage inputs hash the same at cbfe16e | ECO rounds, sizing and final stage of the top, sign-off of both levels, own checks, hand-off views |
| closing-8 | 52890bb | an empty build folder in a fresh clone, stage inputs as at cbfe16e | every stage of both levels, with closing-7's figures at every stage compared |
| closing-9 | 5e2b847 | an empty build folder | every stage of both levels, the top at 12 threads with diodes at every SRAM input, sign-off, own checks and hand-off views |
| closing-10 | 749f861 | closing-9's sizing stage (5_5) and tile | the antenna ECO stage and final stage of the top, sign-off of both levels, own checks, hand-off views; the own checks' figures equal closing-9's |

A stage is reused only when the hash of its inputs (scripts, settings, kit
files, tool versions and the previous stage's hash) is unchanged. closing-9
built the tile in 11 min at 8 threads, and the top, from its placement to
the hand-off views, in 2 h 2 min at 12 threads with the tile's sign-off
beside it.

## Targets and results

Figures come from closing-9 unless the last column names another run.
closing-10, which adds three diodes to closing-9's top, gave the same
figures in every own check and in the tile's sign-off.
Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner
for hold, with 5% OCV, 225 ps setup and 50 ps hold uncertainty, on
extracted parasitics.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 7.518 ns (133 MHz) | sign-off: setup +0.229 ns, hold +0.110 ns; kit Liberty (flow's final stage): setup +0.017 ns, hold +0.095 ns | closing-9 (5e2b847) |
| compute clock, top | 7.518 ns (133 MHz) | sign-off: setup +0.224 ns, hold +0.104 ns, every corner and mode met; kit Liberty (flow's final stage): setup +0.138 ns, hold +0.080 ns | closing-10 (749f861) |
| flat timing across tile boundaries | setup and hold met | setup +0.023 ns, hold +0.220 ns slow and +0.080 ns fast (kit Liberty); every tile boundary met in both modes | closing-9 (5e2b847), flat-timing |
| clock skew across the compute domain, tile registers and SRAM pins included | at most 0.6 ns | 0.419 ns slow (registers of both levels and SRAM pins 3.189 to 3.607 ns), 0.219 ns fast | closing-9 (5e2b847), flat-timing |
| clock insertion delay (budget for the chip) | at most 3.0 ns | **3.607 ns** at the slow corner (a top register), top registers 3.280 to 3.607 ns, tile registers 3.189 to 3.605 ns, SRAM pins 3.295 to 3.514 ns; 1.725 ns fast | closing-9 (5e2b847), insertion-delay |
| sustained sample rate | at least 1064 MS/s | 1064.1 MS/s | closing-9 (5e2b847), bench |
| latency, ADC input to corrected output | at most 5 cycles | 5 cycles | closing-9 (5e2b847), bench |
| outline | top at most 4,892,700 um2, tile at most 496,300 um2 | top 3,829.44 x 1,277.64 um (4,892,646 um2), tile 680.16 x 729.54 um (496,204 um2) | closing-3 (4209c9d) |
| tile utilization | 52% | 52.9% placed, 56.9% routed with the tree and repair | closing-3 (4209c9d) |
| top utilization, (top cells + SRAMs) over the core less the tiles | 52% | 52.0% at the floorplan, 59.2% routed with the tree, repair and ECO (673,552 um2 of cells) | closing-10 (749f861) |
| channels between tiles | at most 20 um | 10.08 um | closing-9 (5e2b847), final-layout |
| tile pins lined up across each channel | within one track | 201 pin pairs on one track | closing-9 (5e2b847), final-layout |
| TopMetal2 spacing beside lines over 5 um wide | 5 um | no TopMetal2 shape over 5 um wide | closing-9 (5e2b847), final-layout |
| planned cells | tile 17,000, top 14,000 | tile 16,721 synthesized; top 35,899 synthesized (buffers and ties included) | closing-3 (4209c9d) |
| DRC and LVS | clean | tile and top clean, the top with tiles and SRAMs as black boxes and without density rules; the strict antenna check on the merged top: no item (closing-9: one gate input at 200.2 against 200; closing-8: an SRAM address net at 234) | closing-10 (749f861), antenna-strict |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100% and 90.9%, mutants 93% and 90% (90% and 85% by its own bench alone, the figures a release counts); top 100% and 98.3%, mutants 93% and 85% | closing-7 (cbfe16e) |
| static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.11%, top 0.36%, 0.47% in all, with the top fed along its TopMetal2 straps | closing-9 (5e2b847), ir-drop |
| idle power, standard cells | at most 15% of full load | 7.4% at the typical corner (13.039 mW against 177.057 mW), 7.3% at the slow corner (10.569 mW against 145.155 mW) | closing-9 (5e2b847), idle-power |

The sign-off command times with its own copy of the cell Liberty. The flow,
the flat-timing check and the hand-off timing views use the kit's copy,
which reads about 0.1 to 0.2 ns slower on the worst paths, so the margins
that a chip team sees in the views are the kit Liberty's.

## Open items

The first row of `signoff/pending` is the clock insertion delay, measured by
the project's own check. The second is the top's IR drop under the feed that
the LEF allows (see the known limitations).

| | |
|---|---|
| figure | 3.607 ns at a top register (closing-9, 5e2b847, and closing-10, 749f861) against 3.0 ns; 3.886 ns in closing-7 (cbfe16e) and closing-8 (52890bb) |
| causes | the ECO balance raises every part to the latest one, and tops parts up by a fixed 0.125 ns step while the delay buffers took 0.137 ns on average on the first route's wires; the west trunk's second hop takes 0.55 ns on a detour; the inferred clock gates' parts carry a second tree |
| attempts | six: stock tree, own trunk and regional taps, each tile its own part, SRAM copies in the balance, the west trunk on TopMetal1 and TopMetal2, the balance without the tree-stage buffers (run records *top-closure-1* to *top-closure-4* and *closing-7*); closing-9 gave 3.607 ns with the same tree scripts, its ECO balance target 0.249 ns below closing-8's, for a cause not analysed |
| next | the balance at each part's measured buffer delay, tried on a branch that did not land (its change is described in run record *top-balance-step-1*): through its final stage the tile pins read 2.192 to 2.279 ns against closing-7's 2.260 to 2.366 ns, an estimated 3.80 ns at the tiles' registers, with no sign-off run yet (run record *top-balance-step-1*) |

Known limitations, each with its record:

- The antenna ECO stage names its gate (`_54605_`) in a list taken from
  closing-9's strict antenna check. It stops when a listed gate is missing,
  but a changed layout can bring other nets near the limit, which only the
  strict check then shows, and the list must be taken again from it (run
  records *closing-9* and *closing-10*).
- Fed only at the ends of its TopMetal2 straps, which is all that the LEF
  allows, the top's VDD drops 2.14% (closing-7, cbfe16e), over its 2.0% share. With
  the tile's 0.11% the sum, 2.25%, stays within the 3% per rail (run record
  *top-ir-end-feed-1*).
- The merged GDS was checked as one only by the strict antenna check,
  density was not checked, and the block has no metal fill while its LEF
  blocks every layer.
- The hand-off Liberty's clock tree attributes do not give the measured
  latest arrival, and no scan DEF is handed over (integration notes).
- Design review cases 14 and 15 (root-gate enables, cross-die histogram
  compares) are met by repair rather than at their cause.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, exact behaviour), integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench (twelve runs), the tile's own bench, notes on surviving mutants |
| `tests/` | the project's own test inputs and benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts, settings by level, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration for each level, the locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's IHP
SG13G2 platform in `$FLOW_HOME` (for its layer RC settings), Yosys (with
read_slang), OpenROAD, OpenSTA (`sta`), KLayout with its Python module,
Verilator, Icarus Verilog, tclsh, and the `signoff` command, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. The
versions of Yosys and OpenROAD go into every stage's hash.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the tile's flow through placement with its floorplan, supply and
early sign-off checks, the top's synthesis with an early sign-off run on its
constraints, the top's placement on views of the placed tile with its
floorplan, supply and early sign-off checks (paths into the tiles are not
judged there), a four-state simulation of the RTL, and the strict antenna
check on three small test layouts, which must fail, pass and fail. It takes
about 20 minutes at 8 threads.

Other targets:

| target | what it does |
|---|---|
| `make tile` | tile through placement, floorplan check, early sign-off |
| `make DESIGN=esm_tile final views` | tile to GDS and its LEF and Liberty views |
| `make top` | top through placement, on the tile's final views |
| `make own-checks` | the project's checks of targets that the sign-off command does not measure |
| `make DESIGN=esm_sampler top-final` | top to GDS: regional clock taps, routing, the ECO on extracted parasitics, repair rounds on the ECO's routed wires, sizing on the kept round's wires, the antenna ECO, final stage |
| `make handoff` | hand-off views of both levels under `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, and a manifest of each level |
| `make DESIGN=esm_sampler top-eco-antenna` | diodes at the inputs of the gates listed in `flow/esm_sampler/antenna_eco_cells.txt`, on the sized top; the final stage reads its database |
| `make antenna-strict` | the kit's antenna deck, changed to count a driver or diode only from the metal that joins it, on the top's final GDS (`ANTENNA_GDS`, `ANTENNA_TOP` for another layout); over half an hour on the top |
| `make ir-end-feed` | the top's static IR drop fed along its TopMetal2 straps and at their ends only, a probe for the integration notes |
| `make pin-table` | the top's pin table in the integration notes, from its LEF view |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks and the hand-off views; a failing step does not stop the rest, and the target fails at the end |

Build results go to `build/`, which is never committed.
