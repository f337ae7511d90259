# yangtze-psr

yangtze-psr is the PASID-tagged peer stream requester of a 400G CXL SmartNIC.
It reads per-queue byte rings from the packet buffer and sends them as
PASID-prefixed unordered-I/O memory writes to rings in peer memory, for 2,048
queues on 256 streams, at one 64-byte beat a cycle (51.2 GB/s at 800 MHz).
Writes draw a tag from a shared pool of `NUM_TAGS` (1,024) and credits from
their stream in one grant, and a two-level deficit round-robin arbiter shares
the block between queues. It is built flat in ASAP7 with 20 SRAM macros and a
black-box PLL (`pll_800m`) in the south-east corner.

![routed design of run signoff-4: standard cells coloured by unit, SRAMs outlined, pin rows by interface, clock trunk from the PLL in the south-east corner](runs/signoff_4_units.png)

The picture is the final database of the whole sign-off run signoff-4
(RTL 8abf40d, flow 096a77f: pass-8's route with the ECO stage), drawn by
`make picture` in that run: the payload runs from the packet
buffer pins in the south through the staging SRAMs to the CXL pins in the
north, and the control from the doorbell pins in the west through the
context banks and the arbiter to the allocator and tag table in the east.
The clock trunk runs from the PLL in the south-east corner. The unit of an
unnamed synthesised gate is taken from the registers around it.

The specification is in `doc/` (*yangtze-psr specification*, *yangtze-psr
interface*, integration notes and the design review table).

## Status

The design is **not signed off**: clock insertion misses its target
(390.2 ps from the PLL pin against 350 ps), and stays listed in
`signoff/pending` after the four tree forms of runs clock-2 and clock-3.
Every check of the sign-off command passes on the final database, and the
sign-off command's verdict at the release commit is SIGNOFF PASS.

The figures below come from signoff-4 (`runs/signoff-4.rst`), one whole
`make signoff THREADS=12` in a fresh clone at 096a77f, with pass-8's stages
up to the detailed route kept (RTL 8abf40d, flow to the detailed route
05d645c, `runs/pass-8.rst`) and the ECO, final and GDS stages run again.
The ECO stage trims the clock skew by threshold-voltage swaps on three
clock gates, repairs slew and hold with 33 and 27 new buffers on the
routed database's own extraction, routes the 501 changed nets in a scratch
session, and mends the 235 line-end pairs of that route that stood closer
than the corner spacing to held wiring (`runs/eco-6.rst`). In signoff-4
every check of the design passes: slack (72 of 72, setup +55.3 ps at SS,
hold +5.0 ps at FF), electrical, clocks, routing (0 violations, 0 shorts,
0 opens), DRC, LVS, grid, IR, crossings, equivalence, the bench, coverage
and mutants. Its verdict is nevertheless **SIGNOFF FAIL**, on one item: the
pending row for routing, which the run itself made stale. The row was
removed in fa3df6d. The project's checks of that run pass (`final_timing`,
`views_check`, `scan_sim`, `reset_x`), and `targets` misses only clock
insertion. `runs/signoff.csv` is signoff-4's record. A later whole `make
signoff THREADS=12` from an empty build folder at c1c0153 (signoff-7,
`runs/signoff-7.rst`) gave pass-8's figures at every stage to the global
route, and was not followed past the start of the detailed route.

Release 1.0 is tagged `v1.0`, at 2dc5593. At that commit one whole `make
signoff THREADS=12` in a fresh clone, with signoff-4's stages up to the GDS
kept, gives **SIGNOFF PASS** (signoff-6, 28 checks), and `signoff run
--release` on the same layout at fa3df6d gives **SIGNOFF PASS** as well
(signoff-5, 29 checks, the release bars applied and the figures equal to
the record). The design, flow and constraint files of fa3df6d and 2dc5593
are those of signoff-4's 096a77f; the commits between them change
documents, run records and the pending list only. The release is not a
sign-off of the design, because the project's own `targets` check misses
clock insertion.

What is open:

- **Clock insertion** is 390.2 ps from the PLL pin against 350 ps, in every
  tree form tried (pending row `clock_insertion`; specification, Clock
  tree, for the stage budget that limits it).
- The bench changed after the release: the errors run checks the
  dropped-beat counter's saturation, and the latency run meets a running
  turn's grant in cycle 6 with the credit return held by a stream register
  read and a release. The sign-off command's bench, coverage and mutant
  checks pass on it (all control-logic mutants caught, `runs/mutants.rst`),
  but gate-level simulation and the rest of sign-off have not been run on
  the changed bench.

The RTL was frozen at b4006fb and has changed three times since, each time with the
sign-off report named in the commit: the completion unit's turn-slot read is
pipelined (744fd89), and `init_busy` has 25 equal copies, one beside each group
of SRAMs (104f1cc), after the single flop missed setup by 157.4 ps routed,
and the turn slots' flag gates take the lowest pending slot as a one-hot
word (8abf40d), after pass-6's sign-off run missed setup by 59.6 ps on them.

| Target (from the requirements) | Measured | Run and commit | State |
| --- | --- | --- | --- |
| 800 MHz at SS, 0.63 V, 100 C with OCV | setup +55.3 ps at sign-off in every mode (+27.2 ps in the flow's final report); +3.0 ps in signoff-2 | signoff-4, 8abf40d with flow 096a77f; signoff-2, 8abf40d with flow 434a39f | met |
| Hold at SS and FF | +5.0 ps at FF, +16.4 ps at TT and +25.2 ps at SS in every mode (sign-off slack check, 72 of 72 items); -13.3 ps at FF in signoff-2 | signoff-4, 8abf40d with flow 096a77f; signoff-2 | met |
| Slew, capacitance and fanout limits | no pin over the slew or capacitance limit at SS, TT or FF (sign-off electrical check, 19 of 19 items); 647 slew pins in signoff-2 | signoff-4, 8abf40d with flow 096a77f; signoff-2 | met |
| Flow timing equal to sign-off on one routed database | setup and hold WNS equal to 0.1 ps, same worst paths (corr-1); pass-7: setup -51.4 ps and hold -13.3 ps in func at FF in both, same worst paths; eco-1: hold -13.3 ps in both | corr-1, 18bdf24; pass-7 and eco-1, 8abf40d | met |
| Setup 38 ps, hold 8 ps uncertainty | in every mode's SDC; the sign-off sdc check passes (30 of 30) | signoff-4, 8abf40d with flow 096a77f; pass-2, 86dba76 | met |
| North ready to clock-gate enable, about 245 ps | 201.6 ps from the pin, slack +30.8 ps (final stage's report); every setup path at SS passes at sign-off | signoff-4, 8abf40d with flow 096a77f | met |
| Outline 3:2, wide edges north and south | die 374.220 x 249.480 um (1.500, 93,360 um2), inside the locked die area and aspect goals (goals 4 of 4) | signoff-4, 8abf40d with flow 096a77f; pass-2, 86dba76 | met |
| Utilisation 52% (routed database) | 51.12% (sign-off's figure and `make targets`, within 51% to 53%) | signoff-4, 8abf40d with flow 096a77f | met |
| Signal routing M1 to M7, power on M8 and M9 | sign-off routing: 0 rule violations, 0 shorts, 0 of 115,827 signal nets open, no net above M7 or supply above M9; its one failing item is the pending row that the run made stale, removed in fa3df6d. 232 corner-spacing pairs in signoff-3, before the ECO stage's mend (eco-6) | signoff-4, 8abf40d with flow 096a77f; signoff-3, a8994c8 | met |
| DRC and LVS | DRC passes (3 of 3, no marker in the rules it judges) and LVS passes (7 of 7); 37 M3.S.6 in signoff-3 | signoff-4, 8abf40d with flow 096a77f; signoff-3 | met |
| SLVT at most 25% of cells | 10.78% (`make targets`) | signoff-4, 8abf40d with flow 096a77f | met |
| Static IR drop within 2% (core and PLL rails) | 1.36% on `VDD`, 1.66% on `VSS`, 0.21% on `VDD_PLL` (sign-off ir check, 3 of 3) | signoff-4, 8abf40d with flow 096a77f | met |
| Clock insertion at most 350 ps | 390.2 ps from the PLL pin at the latest register (`make targets`, extracted SPEF), for the tree of clock-3; 781.3 ps routed with the TritonCTS tree | signoff-4, 8abf40d with flow 096a77f; pass-2, 86dba76 | missed, listed |
| Clock skew at most 80 ps | 75.7 ps over 30,321 register and SRAM clock pins, after the ECO stage's trim of three clock gates (`make targets`, extracted SPEF); 80.6 ps on pass-8's route before it | signoff-4, 8abf40d with flow 096a77f; pass-8 | met |
| Port skew (sign-off clocks check, 62.5 ps) and clock pin slew (60 ps at TT) | 40.1 ps at SS over 1,268 port registers, clock pin slew 50.7 ps at TT (clocks check, 18 of 18) | signoff-4, 8abf40d with flow 096a77f | met |
| Scan: eight chains within one flop | 3,810 and 3,811 flops, 30,485 in all; `make scan_sim` passes through every chain of the final netlist | signoff-4, 8abf40d with flow 096a77f | met |
| No control output unknown after reset | `make reset_x` passes | signoff-4, 8abf40d with flow 096a77f | met |
| 51.2 GB/s sustained (`bench_north_gbps`) | 51.2 GB/s (sign-off bench and goal) | signoff-4, 8abf40d with flow 096a77f; bench-range, 744fd89 | met in simulation |
| Coverage 90% of lines and branches | 99.7% of lines and 99.5% of branches (sign-off coverage check) | signoff-4, 8abf40d with flow 096a77f; mutants run at 1240143 | met |
| Mutants (85% over all modules, 70% in control logic) | 90% over all modules and 100% (20 of 20) in control logic (sign-off mutants check, `--only lock,design,bench,coverage,mutants`); survivors 3, 9 and 12, argued in runs/mutants.rst | mutants run at 1240143 (runs/mutants.rst) | met |
| Completion to grant within 6 cycles | latency run passes, for a held and a newly loaded stream through a doorbell and for a running turn's grant in cycle 6 | sign-off bench, 744fd89; mutants run at 1240143 | met in simulation |
| Pool stress run, every stream progressing | passes at 512, 1,024 and 1,536 tags | bench-range, 744fd89 | met in simulation |
| Size about 48,000 cells (locked 96,000) | 95,756 cells in the synthesised netlist (88,846 without buffers and ties, inside the size check's bar), 112,642 placed | signoff-4, 8abf40d with flow 096a77f | over the estimate; inside the locked size |
| Bench at `NUM_TAGS` = 512 and 1,536 (`make bench_512`, `make bench_1536`) | all 11 runs pass at 512, 1,024 and 1,536; 25.89 GB/s at 512 tags, at the turn-slot bound of 25.9 GB/s | bench-range, 744fd89 | met |
| Hand-off views read back | 40 of 40 checks pass (`make views_check`), every figure of each corner's model within 0.1 ps of the flat routed design but the early clock-to-output, which the model gives from the late table | signoff-4, 8abf40d with flow 096a77f; views-1, eff6873 | met |

Every slack is an estimate: the fakeram macros have typical views only. The
runs are recorded in `runs/`.

`NUM_TAGS` stays at 1,024. At 512 tags the turn slots bound the rate to
25.9 GB/s for a 5 us round trip (specification, Rate bounds).

## Building

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check with its failing case. `.ci/run` with an empty `HOME` in a clean clone at 0bed5f5 passed in 1,346 s at `THREADS=6`, beside the flow's tree and global-route stages at 8 threads, most of it in the bench, coverage, the mutants and global placement |
| `make signoff` | the flow from a clean checkout to GDS, the whole `signoff run --record`, the hand-off views and their read-back, and the project's own checks: `final_timing`, `scan_sim`, `reset_x`, `targets` and `picture` |
| `make synth`, `floorplan`, `scan`, `pdn`, `gplace`, `stitch`, `place`, `cts`, `post_cts`, `grt_setup`, `grt`, `drt`, `eco`, `final`, `gds` | one flow stage each, every stage saved as a database under `build/flow/`; `grt_setup` routes globally and repairs slew and setup with the coupled wire capacitance of `flow/coupled_rc.tcl`, and `grt` repairs hold and writes the guides; `FLOW_GRT_REPAIR=0` leaves out the repair after global route; the ECO stage extracts the routed database in a session of its own, since the extraction drops the router's patches (runs/patch-1.rst); `FLOW_ECO=0` passes the routed database on as it is, `1` makes threshold-voltage swaps only, which need no routing, and `2` (the default) also trims the clock skew by swaps on the earliest clock gates, repairs slew and hold with new cells, and routes the changed nets in a scratch session from the DEF that holds every other net as special wiring, except the nets whose M1 or M2 wiring lies over a new cell (`flow/eco_def.py`); on pass-8's database it routed 501 nets to 0 violations in 24 minutes at 27.6 GB (runs/eco-4.rst, runs/eco-5.rst). The router keeps no corner spacing against special wiring, so the stage then lengthens one of the two line ends wherever a new corner stands diagonally closer than the LEF's corner spacing to another net's (235 pairs on pass-8's database, runs/eco-6.rst). `make gds` writes the DEF's short wire ends as the database holds them, and adds M2 and M3 metal where via-only pads or line ends lack it, of which it found none once the patches were kept (runs/gds-1.rst, runs/patch-1.rst) and 146 on eco-5's database, which is read from the ECO's spliced DEF (runs/eco-5.rst) |
| `make final_timing` | each mode at SS and FF in a session of its own, on the routed database and its SPEF, as sign-off times it |
| `make views_check`, `make views_check_bad` | the hand-off views read back against the routed database and the flat netlist, and the same on a broken abstract and model, which must fail |
| `make picture` | the layout picture of the routed database (`build/flow/layout.png`); `runs/pass_2_units.png`, `runs/pass_7_units.png`, `runs/pass_8_units.png`, `runs/signoff_3_units.png` and `runs/signoff_4_units.png` were made by it |
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, one Liberty model a corner (one session each), netlist, SPEF and SDC |
| `make scan_sim`, `make scan_sim_bad` | the scan shift simulation of the final netlist through all eight chains, and the same on a copy with a broken link, which must fail |
| `make reset_x`, `make reset_x_bad` | the four-state reset simulation in Icarus, and the same on a copy with one reset removed, which must fail |
| `make targets`, `make targets_bad` | utilisation, outline, pin sides, SLVT share, clock insertion and skew on the routed database, and the same on a broken copy, which must fail |
| `make check`, `make check_bad` | the floorplan and scan targets on the placed design, and the same check on a broken copy, which must fail |
| `make model` | the two rumur models, outside CI (about 7 minutes) |
| `make bench_512`, `make bench_1536` | the testbench at `NUM_TAGS` = 512 or 1,536 through a generated wrapper (`make bench_sized BENCH_TAGS=N` for another count) |

The block is flat, so the timing that `signoff` reports is the flat timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `yangtze_psr` is the top |
| `models/` | behavioural models of the six SRAM macro kinds and the PLL |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the rumur models of the allocator pipeline and the pool messages |
| `constraints/` | SDC for the modes func, shift and capture |
| `flow/`, `scripts/` | the Yosys and OpenROAD stages and the project's own checks |
| `views/` | LEF and Liberty of `pll_800m` |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table and records |
| `tests/cases/` | inputs that the project's checks are shown to fail on |
