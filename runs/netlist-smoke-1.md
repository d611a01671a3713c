# Netlist smoke run

tests/tb/run_netlist.sh synthesizes rrs_top with the flow's own steps, writes
the netlist as Verilog and runs top-level case message_lengths on it in
Verilator with the device's cell models and the project's models of the black
boxes. On earlier commits the USB access, configuration and memory readback
worked on the netlist, but no frame reached the core.

## Cause

yosys's cells_sim.v declares DP16KD as an empty black-box module, and DP16KD
is not in cells_bb.v, so the script never added the project's DP16KD model.
Verilator took the empty module, every block RAM read zeros, and the receive
speed bridge handed the core frames of zero words, which the port parser
dropped. The USB path uses no block RAM, so it worked. The cause was found by
synthesizing the port path alone (RGMII input cells, MAC receive, speed
bridge) and comparing it with its RTL: the MAC output matched word for word,
the buffer writes were correct and its reads were zero. Verilator's build log
carries a MODDUP warning for DP16KD.

A second fault showed on the way. The script ran synth_ecp5 without -nodsp,
which the flow uses, and yosys merged two constant multiplies of the register
block into a MULT18X18D that has no model here.

## Fix

The script reads its read_slang, hierarchy and synth_ecp5 steps from
flow/synth.ys, collects black boxes from cells_bb.v and from the empty
modules of cells_sim.v, and builds against a copy of cells_sim.v without the
empty modules. It stops if a black box in the netlist has no model or an empty
module remains. `make netlist` runs it.

## Result

On commit 86a7a0f with the fixed script:

| Step | Result | Time |
|---|---|---|
| synthesis | netlist written | 1,961 s |
| Verilator build | built | 2,132 s |
| message_lengths on the netlist | 156 passed, 0 failed | 212 s (808 us simulated) |
| message_lengths, RTL, ECP5 build | 156 passed, 0 failed | 30 s |

Not run: the netlist of the later commits, which changed the register block,
translation cache and trace, and any case other than message_lengths.
