include = "signoff/idt_slice.limits.toml"
design = "designs/idt_slice.json"
patience = 3

[files]
synth = "build/idt_slice/1_synth.v"
odb = "build/idt_slice/6_final.odb"
gds = "build/idt_slice/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/idt_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idt_slice/shift.sdc"]

# Slice port budgets, derived from the top floorplan in the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Scan ports: the top's 400 ps in and 500 ps out plus its wire, as the ingress and egress;
# scan_en keeps the top's budget. The top's shortest wire to a slice's scan_in takes 27 ps
# at FF, so the scan inputs count on 20 ps of it (doc/plan.rst, Port budgets).
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
