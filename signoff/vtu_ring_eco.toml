# Release 1.1: the functional ECO that closes the ring-reset race and posts
# every accepted write, on the released database. The same limits as release
# 1.0; the patched copy of the RTL (rtl/ with the patches in eco/) is the design.
include = "signoff/vtu.limits.toml"
name = "vtu-ring-eco"
design = "eco/design.json"

# 40,000 cells and ten macros on 5.2 mm2: every tool gets three times its usual time
patience = 3

[vars]
odb = "build/eco/flow/final.odb"

[files]
synth = "build/eco/flow/synth/vtu.v"
odb = "$odb"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtu_ring_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtu_ring_eco_shift.sdc"]

# the kit view carries antenna gate areas on the inputs and drops the
# 0.04 ns pin slew that no driver meets; the kit ships a typical view only
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/kit/sram/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/kit/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/kit/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/kit/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/vtu_sram_model.sv"]

[[timing.macro_pin]]
name = ["u_level*/u_bank*/u_ram/addr0*", "u_level*/u_bank*/u_ram/addr1*", "u_level*/u_bank*/u_ram/wmask0*", "u_ppt/u_ram/u_ram/addr*", "u_ppt/u_ram/u_ram/wmask0*", "u_xat/u_ram/u_ram/addr*", "u_xat/u_ram/u_ram/wmask0*"]
reason = "the macro's Liberty limits these pins to 0.04 ns, which no driver meets at ss; the constraints hold every net to 0.5 ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "placement replaces every flop by its scan twin with SCE on scan_en, and the chains are stitched after placement; the ECO adds its flops as scan flops stitched into the chains of their clocks"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes both reset pins around their synchronizers, so the tester drives every asynchronous reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.answer_toggle", "u_ring_node.request_toggle"]
reason = "request and answer toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_run_sync"]
reason = "the ring node's view of the core reset, returned to the core's crossing as a level"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_data"]
reason = "answer word held until the answer toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "request held until the request toggle has crossed"

[[mutants.keep]]
module = "vtu_reset_sync"
reason = "its flops clear asynchronously on the reset pin, which the mutant netlist's simulation applies only at the next clock edge, while ring_out_valid must fall at the first ring_clk edge after ring_rst_n falls"

[[allow]]
what = "constant_output"
names = ["out_a_len_delta[0]", "out_a_len_delta[1]", "out_b_len_delta[0]", "out_b_len_delta[1]"]
reason = "every edit adds or removes whole 4-byte tags, so the two low bits of the signed length change are always 0"

# the ECO starts from the released final database and changes only what the
# patches name; see the run record of the ring-reset and write-crossing ECO
# for the counts
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5"]
except = ["u_config/core_run_sync*", "u_config/ring_run_sync*", "u_config/node_run_sync*", "u_config/answer_toggle*", "u_config/answer_state*", "u_config/write_waiting*", "u_config/_8595_", "u_ring_node/core_run_sync*", "u_table_port/_572_"]
reason = "the patches add eight run flops, the answer sender and write_waiting to the clock tree, remove the clear gate of the core end and the table port's start gate, and rename the released answer flop to answer_state"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
