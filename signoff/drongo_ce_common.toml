# Drongo-CE sign-off settings shared by Rev A and Rev B

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; functional mode holds scan_en and test_mode at 0"

# clock-domain crossings
# clk and ring_clk are asynchronous to each other. Shift mode has no reset
# entry, because test_mode holds the synchronizers' set off there and sign-off
# searches that mode for nothing but the scan chains.

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.hold_q"]
modes = ["func"]
reason = "The core reset input asserts asynchronously. It sets the two DFFASRHQNx1 stages of the core reset synchronizer at once, and they release on clk."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset.hold_q"]
modes = ["func"]
reason = "The ring reset input asserts asynchronously. It sets the two DFFASRHQNx1 stages of the ring reset synchronizer at once, and they release on ring_clk."

# single bits
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.hold_on_miss_q"]
to = ["u_split.u_hold_sync.stage1_q"]
reason = "HOLD_ON_MISS is a single ring register bit and reaches clk through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.core_up_q"]
to = ["u_ring.u_registers.u_core_up_sync.stage1_q"]
reason = "The core's out-of-reset flag reaches ring_clk through a two-flop synchronizer and makes the ring side send its control registers again."

# handshake request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.u_tag_share_sync.src_req_q", "u_ring.u_registers.u_snapshot_sync.src_req_q"]
to = ["u_ring.u_registers.u_tag_share_sync.u_req_sync.stage1_q", "u_ring.u_registers.u_snapshot_sync.u_req_sync.stage1_q"]
reason = "The toggle request of the TAG_SHARE and snapshot handshakes is one bit into a two-flop synchronizer of the destination clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.u_tag_share_sync.dst_ack_q", "u_ring.u_registers.u_snapshot_sync.dst_ack_q"]
to = ["u_ring.u_registers.u_tag_share_sync.u_ack_sync.stage1_q", "u_ring.u_registers.u_snapshot_sync.u_ack_sync.stage1_q"]
reason = "The acknowledge of the TAG_SHARE and snapshot handshakes returns through a two-flop synchronizer of the source clock."

# held data
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.u_tag_share_sync.src_data_q"]
to = ["u_ring.u_registers.u_tag_share_sync.dst_data_q"]
reason = "TAG_SHARE stays in the ring side's register from the request to the acknowledge, and the core copies it only while its synchronized request differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.u_snapshot_sync.src_data_q"]
to = ["u_ring.u_registers.u_snapshot_sync.dst_data_q"]
reason = "The status and counter snapshot stays in the core's register from the request to the acknowledge, and the ring side's clock gate opens only while its synchronized request differs from its acknowledge."

# constant outputs and unread inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "reads and writes are 64-byte aligned, so the low six address bits are always 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_awlen", "axi_wlast"]
reason = "a read is one or two beats and a write is a single beat, so ARLEN is 0 or 1, AWLEN is 0 and WLAST is 1"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst"]
reason = "every beat is 64 bytes of an INCR burst, so the sizes are always 6 and the bursts always 1"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the block counts read beats by ARLEN and ignores RLAST"

[[allow]]
what = "unread_input"
names = ["mmu_rpl_data[8]", "mmu_rpl_data[9]", "mmu_rpl_data[10]", "mmu_rpl_data[11]",
         "mmu_rpl_data[12]", "mmu_rpl_data[13]", "mmu_rpl_data[14]", "mmu_rpl_data[15]"]
reason = "bits 15:8 of a replay are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["mmu_rsp_src_pa[0]", "mmu_rsp_src_pa[1]", "mmu_rsp_src_pa[2]", "mmu_rsp_src_pa[3]",
         "mmu_rsp_src_pa[4]", "mmu_rsp_src_pa[5]", "mmu_rsp_src_pa[6]", "mmu_rsp_src_pa[7]",
         "mmu_rsp_src_pa[8]", "mmu_rsp_src_pa[9]", "mmu_rsp_src_pa[10]", "mmu_rsp_src_pa[11]",
         "mmu_rsp_dst_pa[0]", "mmu_rsp_dst_pa[1]", "mmu_rsp_dst_pa[2]", "mmu_rsp_dst_pa[3]",
         "mmu_rsp_dst_pa[4]", "mmu_rsp_dst_pa[5]", "mmu_rsp_dst_pa[6]", "mmu_rsp_dst_pa[7]",
         "mmu_rsp_dst_pa[8]", "mmu_rsp_dst_pa[9]", "mmu_rsp_dst_pa[10]", "mmu_rsp_dst_pa[11]"]
reason = "the block uses bits 46:12 of a translated address and takes the 4 KiB page offset from the virtual address"

[power]
workload = "test=workload"

# shift mode keeps the functional port budgets
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["mmu_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports: 40% of their clock's period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
