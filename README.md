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

The closing run of `make signoff` (closing-3, commit 4209c9d, from a clean
clone with an empty build folder) gives:

- `esm_tile`: **SIGNOFF PASS**, 28 checks passed. Setup +0.229 ns, hold
  +0.110 ns.
- `esm_sampler`: setup and hold are met at every corner and mode (setup
  +0.202 ns at the slow corner, hold +0.101 ns at the fast corner), and
  every check of the sign-off command passes except one item of the slack
  check, which failed because `signoff/pending` still listed the top's
  setup as open. Commit 70ac3c1 removes that row and changes nothing else,
  and the sign-off command was run again on it, in a clone of 70ac3c1 on
  closing-3's outputs (closing-3-top-2): **SIGNOFF PASS**, 30 checks
  passed.
- The project's own checks: the four-state runs, the scan shift through
  every chain, the final layout checks, the summed IR drop and the idle
  power pass. Flat timing meets setup and hold at every tile boundary, but
  fails on the clock skew over the compute domain (1.547 ns, one snapshot
  SRAM clock pin early), and the clock insertion delay is over its budget
  (3.739 ns against 3.0 ns).

The design is therefore **not signed off**: the sign-off command passes at
both levels, and two of the specification's targets stand open.

Release 1.1 is commit 70ac3c1, with these verdicts and the two open
targets listed (runs/release-1.1.rst). The open items stand
in `signoff/pending` and in the table below. runs/top-closure-2.rst gives
each class of miss since closing-1, its cause, the fix and the runs that
judged it, and runs/top-closure-1.rst the classes before.

The RTL of both levels was frozen at commit faa0cbb (runs/rtl-freeze.rst).
The changes after it are listed there, each with its reason in its commit.

## Targets and results

Figures come from the closing run (closing-3, commit 4209c9d) unless the
last column names another run. closing-3-top-2 is the top's sign-off run
again on closing-3's outputs at commit 70ac3c1. The earlier runs named here
and in the open items stand on these commits: closing-1 on 4aceb98 and
top-signoff-1 on 7f237a5. Timing is at the slow corner
(1.08 V, 125 C) for setup and the fast corner for hold, with 5% OCV, 225 ps
setup and 50 ps hold uncertainty, on extracted parasitics.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 7.518 ns (133 MHz) | setup slack +0.229 ns, hold +0.110 ns | closing-3 |
| compute clock, top | 7.518 ns (133 MHz) | setup slack +0.202 ns, hold +0.101 ns, every corner and mode met | closing-3 |
| flat timing across tile boundaries | setup and hold met | setup +0.023 ns, hold +0.218 ns; every tile boundary met in both modes | closing-3, flat-timing |
| clock skew across the compute domain, tile registers and SRAM pins included | at most 0.6 ns | **1.547 ns** slow, set by one snapshot SRAM clock pin at 2.192 ns; the registers of both levels span 3.329 to 3.739 ns (0.410 ns) | closing-3, flat-timing |
| clock insertion delay (budget for the chip) | at most 3.0 ns | **3.739 ns** at the slow corner at most (u_tile1 registers), top registers 3.354 to 3.729 ns, SRAM pins up to 3.687 ns; 1.748 ns fast | closing-3, insertion-delay |
| sustained sample rate | at least 1064 MS/s | 1064.1 MS/s | closing-3, bench |
| latency, ADC input to corrected output | at most 5 cycles | 5 cycles | closing-3, bench |
| outline | top at most 4,892,700 um2, tile at most 496,300 um2 | top 3,829.44 x 1,277.64 um (4,892,646 um2), tile 680.16 x 729.54 um (496,204 um2) | closing-3 |
| tile utilization | 52% | 56.9% routed with the tree and repair | closing-3 |
| top utilization, (top cells + SRAMs) over the core less the tiles | 52% | 51.9% at the floorplan, 59.2% routed with the tree, repair and ECO (672,874 um2 of cells) | closing-3 |
| channels between tiles | at most 20 um | 10.08 um | closing-3, final-layout |
| tile pins lined up across each channel | within one track | 201 pin pairs on one track | closing-3, final-layout |
| TopMetal2 spacing beside lines over 5 um wide | 5 um | no TopMetal2 shape over 5 um wide | closing-3, final-layout |
| planned cells | tile 17,000, top 14,000 | tile 16,721 synthesized; top 35,899 synthesized (buffers and ties included) | closing-3 |
| DRC and LVS | clean | tile and top clean | closing-3 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100% and 90.9% (coverage, closing-1), mutants 93% and 90% (90% and 85% by its own bench alone, the figures a release counts); top 100% and 99.0% (coverage, closing-1), mutants 93% and 85% | closing-3 (mutants) |
| static IR drop | 3% (tile 1.0%, top 2.0%) | tile 0.11%, top 0.36%, 0.47% in all | closing-3, ir-drop |
| idle power, standard cells | at most 15% of full load | 7.6% at the typical corner (13.44 mW against 177.92 mW), 7.5% at the slow corner (10.88 mW against 145.86 mW) | closing-3, idle-power |

## Open items

Each row of `signoff/pending`, as it stands at the last commit. Both are
targets that the project's own checks measure; every check of the sign-off
command passes at both levels.

| key | reason |
|---|---|
| `flat_timing` | closing-3: setup +0.023 ns and hold +0.218 ns flat at the slow corner, every tile boundary met in both modes; clock skew 1.547 ns over the compute domain against 0.6 ns, set by one SRAM clock pin, u_snapshot.g_sram[0].u_sram.u_macro/A_CLK at 2.192 ns, while the registers of both levels span 3.329 to 3.739 ns. The balance counts only flip-flops as the sinks of a tap (the tree scripts' direct_registers), so a tap that drives SRAM clock pins alone is most likely left out; the tap of this pin was not looked up on the database. Attempts: one tree for all parts (closing-1, 0.748 ns), each tile its own part (closing-3) |
| `insertion_delay` | closing-3: the clock reaches u_tile1's registers 3.739 ns after the clk pin at the slow corner (top registers 3.354 to 3.729 ns, SRAM pins up to 3.687 ns) against the specification's 3.0 ns budget for the chip. The balance raises every part to the latest, set by a front-end gate's tap (3.302 ns on the first extraction); the tile pins arrive at 2.14 to 2.22 ns and the tiles add 1.13 ns. Attempts: stock tree (top-signoff-1, 4.63 ns), own trunk and regional taps (closing-1, 3.938 ns), each tile its own part and inferred gates moved before their taps (closing-3, 3.739 ns) |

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

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, Yosys (with read_slang),
OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF
PASS counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the tile's flow through placement with its floorplan, supply and
early sign-off checks, the top's synthesis with an early sign-off run on its
constraints, and a four-state simulation of the RTL.

Other targets:

| target | what it does |
|---|---|
| `make tile` | tile through placement, floorplan check, early sign-off |
| `make DESIGN=esm_tile final views` | tile to GDS and its LEF and Liberty views |
| `make top` | top through placement, on the tile's final views |
| `make own-checks` | the project's checks of targets that the sign-off command does not measure |
| `make DESIGN=esm_sampler top-final` | top to GDS: regional clock taps, routing, the ECO on extracted parasitics, repair rounds on the ECO's routed wires, final stage |
| `make handoff` | hand-off views of both levels under `build/handoff`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, and a manifest of each level |
| `make pin-table` | the top's pin table in the integration notes, from its LEF view |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks and the hand-off views; a failing step does not stop the rest, and the target fails at the end |

Build results go to `build/`, which is never committed.
