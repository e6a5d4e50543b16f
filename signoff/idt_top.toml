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
