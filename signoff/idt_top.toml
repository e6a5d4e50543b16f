include = ["signoff/idt_top.limits.toml", "signoff/idt_top_power.toml"]
design = "designs/idt_top.json"
patience = 4

[files]
synth = "build/idt_top/1_synth.v"
odb = "build/idt_top/6_final.odb"
gds = "build/idt_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "idt_slice"
lef = "build/idt_slice/final/idt_slice.lef"
gds = "build/idt_slice/final/idt_slice.gds"
lib = { slow = "build/idt_slice/final/idt_slice_SS.lib", typical = "build/idt_slice/final/idt_slice_TT.lib", fast = "build/idt_slice/final/idt_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/idt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idt_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous pin resets, each synchronized by two registers in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_req_reg", "core_ack_reg", "ring_req_reg", "ring_ack_reg"]
modes = ["func"]
reason = "reset handshake request and acknowledge, each a single register sampled by two registers in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.u_sync_write_pointer.async_in_reg", "u_command_fifo.read_gray_reg", "u_command_fifo.read_binary_reg[4]"]
modes = ["func"]
reason = "command FIFO Gray pointers, each sampled by two registers in the other clock. Synthesis names the write pointer after the synchronizer input and shares the read pointer's top bit with the binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.u_sync_write_pointer.async_in_reg", "u_result_fifo.read_gray_reg", "u_result_fifo.read_binary_reg[4]"]
modes = ["func"]
reason = "result FIFO Gray pointers, each sampled by two registers in the other clock. Synthesis names the write pointer after the synchronizer input and shares the read pointer's top bit with the binary count."

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.g_word[*].word_reg"]
to = ["command_read_data_reg"]
modes = ["func"]
reason = "command FIFO words, selected by the read pointer and pop, and taken by the engine only while the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_word[*].word_reg"]
to = ["result_head_reg", "result_peek_reg"]
modes = ["func"]
reason = "result FIFO words, selected by the read pointer, pop and peek offset, and used by the ring node only within the count from the synchronized write pointer"
