# ==============================================================================
# sandspit_yc.toml  Sign-off configuration of the Y/C separator
# ==============================================================================

include = "signoff/sandspit_yc.limits.toml"
design  = "design.json"

# lite_clk is core_clk divided by two in the chip's clock generator, and
# every lite_clk edge meets a core_clk edge at the boundary.
related_clocks = [["core_clk", "lite_clk"]]

# The ECO stage's database is signed off. -D flow_variant=base judges the
# routed database ahead of it.
[vars]
power_run    = "case=workload"
flow_variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/sandspit_yc/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/sandspit_yc/$flow_variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sandspit_yc/$flow_variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sandspit_yc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sandspit_yc.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sandspit_yc.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# ------------------------------------------------------------------------------
# Constant outputs and unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
          "m_axi_arlen", "m_axi_awlen", "m_axi_arsize", "m_axi_awsize",
          "m_axi_arburst", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast"]
reason = "every frame-store access is one aligned 64-bit beat: LEN 0, SIZE 3, INCR, all strobes"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access is answered OKAY"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[19]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]"]
reason = "no register has a field in these bits, so they read as zero"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rlast"]
reason = "a frame-store word holds six 10-bit samples in bits 59:0, and every read is one beat"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned offsets"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]"]
reason = "no register has a writable field in these bits"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "the SRAM Liberty gives the 64 fF limit of A_DOUT in farads under a picofarad unit; the SDC sets 0.064 pF"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload run gives the signed-off power. The idle power that the
# requirements bound against it comes from the idle run, by -D power_run.
[power]
workload = "$power_run"
