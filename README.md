# yangtze-psr

yangtze-psr is the PASID-tagged peer stream requester of a 400G CXL SmartNIC.
It reads per-queue byte rings from the packet buffer and sends them as
PASID-prefixed unordered-I/O memory writes to rings in peer memory, for 2,048
queues on 256 streams, at one 64-byte beat a cycle (51.2 GB/s at 800 MHz).
Writes draw a tag from a shared pool of `NUM_TAGS` (1,024) and credits from
their stream in one grant, and a two-level deficit round-robin arbiter shares
the block between queues. It is built flat in ASAP7 with 20 SRAM macros and a
black-box PLL (`pll_800m`) in the south-east corner.

![routed design, run pass-1: context banks west, staging in the centre, tag table and stream counts east, PLL in the south-east corner](runs/pass_1.png)

The specification is in `doc/` (*yangtze-psr specification*, *yangtze-psr
interface*, integration notes and the design review table).

## Status

The design is **not signed off**. The RTL is frozen at commit b4006fb: from
there on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Coverage of the frozen RTL is 99.7% of lines and
99.5% of branches, and CI runs the coverage check. The first full pass
(run pass-1) took the design through scan stitching, the clock tree, timing
repair and routing to GDS; its clock tree misses the insertion and skew
targets, and hold at the fast corner is open. The pass ran stage by stage,
with three one-off edits of its databases that the scripts now make
themselves (runs/pass-1.rst); `make signoff` from a clean checkout has not
yet been run. A whole `signoff run` on that pass (run signoff-1) passes
equivalence, the RTL-to-netlist check, gate-level simulation on both
netlists, LVS, the grid, power and the function checks, and fails
slack, electrical, DRC, clocks and IR drop (verdict SIGNOFF FAIL; routing passes), with structure, crossings and sdc since
answered in the configuration. The misses are listed in `signoff/pending`.
The scan shift simulation passes on all eight chains of the final netlist.

| Target (from the requirements) | Measured | Run and commit | State |
|---|---|---|---|
| 800 MHz at SS, 0.63 V, 100 C with OCV | setup WNS -366.5 ps at SS in func, 599 endpoints (sign-off run); +58.7 ps in the flow's own report | signoff-1 on pass-1, 0ab6dfe | open |
| Hold at FF | WNS -88.4 ps, TNS -36.7 ns, routed with extracted parasitics | pass-1 final, 0044314 | open |
| Setup 38 ps, hold 8 ps uncertainty | in every mode's SDC | `constraints/` | set |
| North ready to clock-gate enable, about 245 ps | slack +164.5 ps, routed | pass-1 final, 0044314 | met |
| Outline 3:2, wide edges north and south | die 368.6 x 245.7 um (1.50) | pass-1, d682ab3 | met; the derived outline is in the specification |
| Utilisation 52% (routed database) | 53.66% in the pass-1 outline; the outline derived from it gives 52.0% | pass-1 final, 0044314 (`make targets`) | open until a pass in the derived outline |
| Signal routing M1 to M7, power on M8 and M9 | routed on M2 to M7 with no DRC violation and no antenna violation left by the router; grid on M8 and M9 only | pass-1 drt, 0044314 | met by the router; the sign-off run decides |
| SLVT at most 25% of cells | 8.1% | pass-1 post_cts, d682ab3 | met |
| Static IR drop within 2% (core and PLL rails) | 20.5% on VDD, 14.5% on VSS | signoff-1 on pass-1, 0ab6dfe | open |
| Clock insertion at most 350 ps, skew 80 ps | 659.5 ps at the latest pin, 316.3 ps of skew (extracted parasitics, `make targets`) | pass-1 final, 0044314 | open |
| Scan: eight chains within one flop | 3,648 and 3,647 flops, 29,182 in all; `make scan_sim` passes on the final netlist | pass-1, 0ab6dfe | met |
| No control output unknown after reset | `make reset_x` passes | 8b6d422 on RTL b4006fb | met |
| 51.2 GB/s sustained (`bench_north_gbps`) | 51.2 GB/s | `signoff --only lock,design,bench,coverage,mutants`, 05c960f | met in simulation |
| Coverage 90% of lines and branches | 99.7% of lines, 99.5% of branches | same run, 05c960f | met |
| Mutants (85% over all modules, 70% in control logic) | 93.3% over all modules, 85% in control logic | same run, 05c960f | met |
| Completion to grant within 6 cycles | latency run passes | same run, 05c960f | met in simulation |
| Pool stress run, every stream progressing | passes | same run, 05c960f | met in simulation |
| Size about 48,000 cells (locked 96,000) | 90,066 after synthesis, 120,311 after the tree | pass-1, d682ab3 | over the estimate; the synthesised count is inside the locked size |
| Bench at `NUM_TAGS` = 1,536 (`make bench_1536`) | 8 of 11 runs pass; pool_stress, workload and batches fail with stimulus sized for 1,024 tags | bench_1536, RTL b4006fb, bench 05c960f | open, listed miss |

Every slack is an estimate: the fakeram macros have typical views only. The
runs are recorded in `runs/`.

`NUM_TAGS` stays at 1,024. At 512 the count would still be about twice the
estimate, and 512 tags with 128 turn slots cover only half of the 5 us round
trip at full rate, so the throughput goal could not be met (run synth-first).

## Building

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, rumur and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check with its failing case. The last landing's CI run took 1,095 s, most of it in coverage, the mutants and global placement |
| `make signoff` | the flow from a clean checkout to GDS, the whole `signoff run`, the hand-off views and the project's own checks: `scan_sim`, `reset_x` and `targets` |
| `make synth`, `floorplan`, `scan`, `pdn`, `gplace`, `stitch`, `place`, `cts`, `post_cts`, `grt`, `drt`, `final`, `gds` | one flow stage each, every stage saved as a database under `build/flow/` |
| `make views` | the hand-off views from the routed database: GDS, LEF abstract, one Liberty model a corner (one session each), netlist, SPEF and SDC |
| `make scan_sim`, `make scan_sim_bad` | the scan shift simulation of the final netlist through all eight chains, and the same on a copy with a broken link, which must fail |
| `make reset_x`, `make reset_x_bad` | the four-state reset simulation in Icarus, and the same on a copy with one reset removed, which must fail |
| `make targets`, `make targets_bad` | utilisation, outline, pin sides, SLVT share, clock insertion and skew on the routed database, and the same on a broken copy, which must fail |
| `make check`, `make check_bad` | the floorplan and scan targets on the placed design, and the same check on a broken copy, which must fail |
| `make model` | the two rumur models, outside CI (about 7 minutes) |
| `make bench_1536` | the testbench at `NUM_TAGS` = 1,536 through a generated wrapper |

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
