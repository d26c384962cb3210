#!/usr/bin/env python3
# ============================================================================
# make_case.py : writes a netlist with faulty reset crossings
# ============================================================================
# The netlist goes to the folder given as the argument. check_resets.py must
# list flop_cross, flop_switch and stray_latch on it, and nothing else.
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

cells = []
nets = set()


def cell(kind, name, **pins):
    nets.update(pins.values())
    connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    cells.append(f"  {kind} \\{name} (\n{connections}\n  );\n")


# ---------------------------------------------------------------- reset synchronizers
for side, clock in (("core", "clk_core"), ("host", "clk_host")):
    cell("sg13g2_tiehi", f"tie_{side}", L_HI=f"high_{side}")
    cell("sg13g2_dfrbpq_1", f"u_{side}_reset.stages[0]", Q=f"stage0_{side}", CLK=clock,
         D=f"high_{side}", RESET_B=f"rst_{side}_n")
    cell("sg13g2_dfrbpq_1", f"u_{side}_reset.stages[1]", Q=f"stage1_{side}", CLK=clock,
         D=f"stage0_{side}", RESET_B=f"rst_{side}_n")
    cell("sg13g2_mux2_1", f"u_{side}_reset.bypass", X=f"{side}_rst_n", A0=f"stage1_{side}",
         A1=f"rst_{side}_n", S="test_mode")

# ---------------------------------------------------------------- registers cleared by their own reset
cell("sg13g2_buf_2", "core_reset_buffer", X="core_rst_buffered", A="core_rst_n")
cell("sg13g2_dfrbpq_1", "flop_core", Q="q_core", CLK="clk_core", D="d", RESET_B="core_rst_buffered")
cell("sg13g2_dfrbpq_1", "flop_host", Q="q_host", CLK="clk_host", D="d", RESET_B="host_rst_n")

# ---------------------------------------------------------------- faults
# A clk_core register cleared by both resets, as one FIFO half was, and one
# cleared by the partition reset pin, which is a clk_core input.
cell("sg13g2_and2_1", "cross_and", X="cross_rst_n", A="core_rst_n", B="host_rst_n")
cell("sg13g2_dfrbpq_1", "flop_cross", Q="q_cross", CLK="clk_core", D="d", RESET_B="cross_rst_n")
cell("sg13g2_or2_1", "switch_or", X="switch_or_test", A="pwr_sw_rst_n", B="test_mode")
cell("sg13g2_and2_1", "switch_and", X="switch_rst_n", A="rst_core_n", B="switch_or_test")
cell("sg13g2_dfrbpq_1", "flop_switch", Q="q_switch", CLK="clk_core", D="d", RESET_B="switch_rst_n")
cell("sg13g2_dllrq_1", "stray_latch", Q="q_latch", D="d", GATE_N="clk_core", RESET_B="core_rst_n")

outputs = ["q_core", "q_host", "q_cross", "q_switch", "q_latch"]
inputs = ["clk_core", "rst_core_n", "clk_host", "rst_host_n", "pwr_sw_rst_n", "test_mode", "d"]
wires = sorted(nets - set(inputs) - set(outputs))

lines = [f"module unbrx_slice({', '.join(inputs + outputs)});\n"]
lines += [f"  input {name};\n" for name in inputs]
lines += [f"  output {name};\n" for name in outputs]
lines += [f"  wire {name};\n" for name in wires]
lines += cells
lines.append("endmodule\n")
(out / "bad.v").write_text("".join(lines))
