# Oughterard-REN rename unit

`rename_unit` is the integer rename and late-allocation unit of one core of an
application processor. Each cycle it renames four micro-ops onto virtual tags,
gives four results a physical register only when they are written back,
turns eight source tags into 64-bit operands and releases the tags and
registers of four retiring micro-ops. It is built on ASAP7 at 800 MHz as a 4:1
strip with eight fakeregfile_64x64 macros, two for each of the four register
banks, and the map in flops.

![Placed layout, run P3](runs/p3-placed.png)

The block is **not signed off**. The RTL, the testbench and the flow through
detailed placement are in place; the clock tree, routing, GDS and a whole
sign-off run are not done yet (see Status).

## Targets against results

Figures come from the run named in the last column (records in `runs/`).
The macro has a typical-only Liberty view, so every timing figure that
includes a macro path is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, after placement | 1.25 ns, WNS no worse than -62 ps (5%) | WNS -12.3 ps, TNS -81 ps (ideal clocks, estimate) | P3 |
| Hold at SS and FF | met | -9.0 ps SS, -9.1 ps FF before hold repair | P3 |
| Sustained rename rate | 3.2 G renames/s | 3.2 | B3 (`+test=workload`) |
| Operand reads per cycle | 8 | 8.0 | B3 |
| Allocations per cycle | 4 | 4.0 | B3 |
| Placed cells | about 50,000 | 52,969 without taps, `NUM_TAGS` = 128 | P3 |
| Outline | 4:1 at 52% starting utilization | core 244.7 x 61.3 um, 51.9% | P3 |
| Vt mix | SLVT at most 32% of cells | 0.6% SLVT | P3 |
| Static IR drop | within 3% per rail | 2.3% VDD, 2.1% VSS (flow estimate at 20% toggle rate) | P3 |
| Routing layers | signals M1 to M7 | set; not routed yet | - |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20, survivors listed | B3 |
| Coverage | 90% lines and branches | 99.7% lines, 98.5% branches | B3 |
| Uncertainty, OCV, port budgets | as the limits file | in the SDC, `signoff --early` in CI | P3 |

Runs B1 to B3 are sign-off runs of the testbench (`--only`), and P1 to P3
are flow runs through detailed placement. The figures of B3 and P3 come from
commit 16d9543. `make ci` of commit c820b5a passed in 19 minutes on a clean
checkout.

## Status

Closed:
- Block specification, interface description and design review table (`doc/`).
- Full-size RTL with the review fixes, the macro model, and the self-checking
  testbench with its reference model (ten runs, `BENCH PASS`).
- Constraints for `func` and `shift`, the technology set-up, synthesis,
  floorplan, power grid, scan insertion and stitching, and placement in the
  project's own Tcl flow, with the floorplan and scan check.

Open:
- Clock tree, routing, antenna repair, fill and GDS; the whole sign-off run
  (`make signoff`), and the project's own scan shift, four-state, Vt,
  correlation and margin scripts.
- A trial global route of P2 overflows by 71,531 on M2, M4 and M6, so the
  floorplan must change before routing.
- Placed cells stay 6% over the planned 50,000 at the lowest accepted tag
  count.
- Mutants 23 and 28 (B3 numbering) survive and need a better test of the
  committed vectors; mutant 101 is shown equivalent by a Yosys proof.

Every miss stands in `signoff/pending`.

## Tools

The project needs these tools, as installed on the machine:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts.
- OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog and
  KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- `rumur` (Debian package) for `make model`, which installs it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the flow through global placement with its checks, `signoff --early`, and the floorplan check |
| `make place` | synthesis, floorplan, global placement, repair and detailed placement |
| `make bench`, `make mutants`, `make coverage` | one sign-off group at a time |
| `make model` | the two Murphi protocol models (outside CI) |
| `make picture` | a picture of a stage's database |

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a working machine. Every stage reruns when the content of its inputs
changes. `THREADS` (8 by default) is part of each stage's stamp, so that runs
repeat exactly, and a different count rebuilds from the floorplan.
