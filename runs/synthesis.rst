First synthesis and the number of correlator columns
=====================================================

The first synthesis of the whole block ran on the working tree of commit 76b99b3 with CORR_COLUMNS = 13, through ORFS at the WC corner with LVT, RVT and SLVT cells, DFFHQx4 barred and ABC mapping against 1,000 ps.

Yosys reported::

    91259 2.87E+04 cells
    Chip area for module '\lishui_acq': 28685.856440

against the plan's 52,000 cells and about 10,000 um2 of placed cells.
A hierarchical run of the same settings (``make unit-cells``) counted each unit.
It maps each module on its own and so totals 110,848 rather than 91,259, but the shares hold:

======================  =========  ========
unit                    cells      planned
======================  =========  ========
correlator              34,274     28,400
estimator               25,993     6,000
combiner and detector   25,623     9,000
fold                    13,338     4,400
registers               5,946      2,000
ingest                  4,546      1,500
trim                    985        300
clocking and test       78         400
======================  =========  ========

The estimator and the detector are four times their plan.
The estimator's two complex multipliers (eight signed 16 by 16 products, each split into two 16 by 8 halves to fit a cycle) are about 16,000 cells, and the detector's sixteen 12 by 16 products with their sums about 12,000.
The plan took 450 to 650 cells for such a product, while mapping for 1 GHz at SS gives 1,500 to 2,000.
The registers, ingest and fold control are two to three times their plan because ASAP7 has no enable flop, so every held register bit costs a flop and a multiplexer.

The architecture sets CORR_COLUMNS within 12 to 24 to come nearest 52,000 cells, and corrects the planned size if 12 still overshoots.
So CORR_COLUMNS is 12 from commit 3e6f4d6 on.
Synthesis at 12 columns gave 88,931 cells and 28,429 um2 with the macros, 13,820 of them flops.
A fold then takes 13,898 cycles from its last sample to its result in the workload run, within the 16,282 of the specification.

Not done: a second pass over the estimator and detector for area (for example three real products per complex product, or a narrower matrix build), which the plan's figures would need.

What the synthesis script does with the arithmetic
---------------------------------------------------

This section comes from reading the flow's synthesis scripts and the settings in flow/config.mk; no netlist was compared for it.
Yosys runs its coarse steps on the flat design, where ``alumacc`` turns each add, subtract and compare into an ALU cell.
With SYNTH_OPERATIONS_ARGS unset, the flow passes the platform's Kogge-Stone carry map, so every such cell gets a Kogge-Stone carry tree when it is mapped to gates.
ADDER_MAP_FILE is empty, so ``extract_fa`` does not run and no full- or half-adder cells are placed by a map file.
``-noabc`` in SYNTH_ARGS keeps the generic script's own ABC pass out, and ``-nofsm`` keeps the state encoding.
A hook that runs before synth (flow/synth_canonicalize.tcl) maps register arrays word by word and sets ``keep`` on every register, so that no register is merged, dropped or renamed and each flip-flop carries its RTL name (run record "Whole sign-off runs", section The rtl check's search and register names).

After the flops are mapped, ABC maps the whole netlist once with the platform's speed script (ABC_AREA is 0): five rounds of structural choices, ``&syn2``, SOP balancing (``&if -g -K 6``), ``&synch2`` and delay-oriented mapping onto the cells (``&nf``), then buffering, upsizing and downsizing against the ``-D`` value.
That value (ABC_CLOCK_PERIOD_IN_PS, 900 ps) only reaches the sizing steps at the end, and in an earlier trial 800 ps gave exactly the netlist of 900 ps.
So ABC restructures each cone for depth without knowing which cones are critical.
It can also remap a prefix adder written in the RTL: in the fold's 16-bit add, the synthesized netlist held 12 MAJx2 cells in a row and the path missed by 80 ps at synthesis.
The fold therefore keeps its prefix nets with a keep attribute (ABC may still ripple the last bits from a kept carry), and the estimator registers its carry-save rows before the final adders, rather than relying on a map setting.
