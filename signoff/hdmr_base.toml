# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n", "presetn"]
reason = "asynchronous resets, each released through its own synchronizer"
modes = ["func"]

# Memory queue
[[crossing]]
scheme = "synchroniser"
from = ["u_memq.req_wgray[*]_reg", "u_memq.req_wbin[4]_reg", "u_memq.cpl_rgray[*]_reg", "u_memq.cpl_rbin[7]_reg", "u_memq.u_core_link.state[*]_reg"]
reason = "Gray pointers of both FIFOs and the Gray-coded link state into u_memq.u_mem_sync. The top Gray bit equals the top binary bit, so synthesis shares that flop."

[[crossing]]
scheme = "synchroniser"
from = ["u_memq.req_rgray[*]_reg", "u_memq.req_rbin[4]_reg", "u_memq.cpl_wgray[*]_reg", "u_memq.cpl_wbin[7]_reg", "u_memq.u_mem_link.state[*]_reg", "u_memq.mem_ready_reg"]
reason = "Gray pointers of both FIFOs, the Gray-coded link state and the ready level into u_memq.u_core_sync. The top Gray bit equals the top binary bit, so synthesis shares that flop."

[[crossing]]
scheme = "qualified"
from = ["u_memq.req_ram[*][*]_reg"]
to = ["u_memq.mem_req_data[*]_reg"]
reason = "request FIFO words, loaded on the memory side only while the synchronized write pointer is ahead of the read pointer"

[[crossing]]
scheme = "qualified"
from = ["u_memq.cpl_ram[*][*]_reg"]
to = ["u_memq.mcpl_slot[*]_reg", "u_memq.mcpl_status[*]_reg"]
reason = "completion FIFO words, popped on the core side only while the synchronized write pointer is ahead of the read pointer"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q_reg"]
reason = "command request level into u_regs.u_sync_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q_reg", "u_regs.idle_q_reg", "u_lookup.sweep_done_reg", "u_lookup.u_flip.dev_enable_reg", "u_memq.mem_up_status_reg"]
reason = "handshake acknowledge and idle levels and the status bits into u_regs.u_sync_apb"

[[crossing]]
scheme = "qualified"
from = ["u_regs.op_q[*]_reg", "u_regs.data_q[*]_reg"]
to = ["u_regs.cmd_op[*]_reg", "u_regs.cmd_data[*]_reg"]
reason = "command fields, held while the request is high and taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_err_q_reg", "u_regs.answer_free_q[*]_reg"]
to = ["u_regs.apb_pslverr_reg", "u_regs.ctrl_q_reg", "u_regs.bias_q[*]_reg", "u_regs.free_q[*]_reg"]
reason = "command answer, held while the acknowledge is high and taken in the APB domain on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]", "lnk_req_data[50]", "lnk_req_data[51]", "lnk_req_data[52]",
         "lnk_req_data[53]", "lnk_req_data[54]", "lnk_req_data[55]", "lnk_req_data[56]",
         "lnk_req_data[57]", "lnk_req_data[58]", "lnk_req_data[59]", "lnk_req_data[60]",
         "lnk_req_data[61]", "lnk_req_data[62]", "lnk_req_data[63]", "lnk_req_data[64]",
         "lnk_req_data[65]", "lnk_req_data[66]", "lnk_req_data[67]", "lnk_req_data[68]",
         "lnk_req_data[69]", "lnk_req_data[70]", "lnk_req_data[71]", "lnk_req_data[72]",
         "lnk_req_data[73]", "lnk_req_data[74]", "lnk_req_data[75]", "lnk_req_data[76]",
         "lnk_req_data[77]", "lnk_req_data[78]", "lnk_req_data[79]", "lnk_req_data[80]",
         "lnk_req_data[81]", "lnk_req_data[82]", "lnk_req_data[83]", "lnk_req_data[84]",
         "lnk_req_data[85]", "lnk_req_data[86]", "lnk_req_data[87]", "lnk_req_data[88]",
         "lnk_req_data[89]", "lnk_req_data[90]", "lnk_req_data[91]", "lnk_req_data[92]",
         "lnk_req_data[93]", "lnk_req_data[94]", "lnk_req_data[95]", "lnk_req_data[96]",
         "lnk_req_data[97]", "lnk_req_data[98]", "lnk_req_data[99]", "lnk_req_data[100]",
         "lnk_req_data[101]", "lnk_req_data[102]", "lnk_req_data[103]", "lnk_req_data[104]",
         "lnk_req_data[105]", "lnk_req_data[106]", "lnk_req_data[107]", "lnk_req_data[108]",
         "lnk_req_data[109]", "lnk_req_data[110]", "lnk_req_data[111]", "lnk_req_data[112]",
         "lnk_req_data[113]", "lnk_req_data[114]", "lnk_req_data[115]", "lnk_req_data[116]",
         "lnk_req_data[117]", "lnk_req_data[118]", "lnk_req_data[119]", "lnk_req_data[120]",
         "lnk_req_data[121]", "lnk_req_data[122]", "lnk_req_data[123]", "lnk_req_data[124]",
         "lnk_req_data[125]", "lnk_req_data[126]", "lnk_req_data[127]"]
reason = "the byte offset of APB addresses, write data above the widest register field (a 28-bit page number), and the reserved bits of the link request, all ignored by the interface specification"

[[allow]]
what = "constant_output"
names = ["apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[19]", "apb_prdata[20]",
         "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]",
         "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]", "lnk_hreq_data[40]",
         "lnk_hreq_data[41]", "lnk_hreq_data[42]", "lnk_hreq_data[43]", "lnk_hreq_data[44]",
         "lnk_hreq_data[45]", "lnk_hreq_data[46]", "lnk_hreq_data[47]", "lnk_hreq_data[48]",
         "lnk_hreq_data[49]", "lnk_hreq_data[50]", "lnk_hreq_data[51]", "lnk_hreq_data[52]",
         "lnk_hreq_data[53]", "lnk_hreq_data[54]", "lnk_hreq_data[55]", "lnk_hreq_data[56]",
         "lnk_hreq_data[57]", "lnk_hreq_data[58]", "lnk_hreq_data[59]", "lnk_hreq_data[60]",
         "lnk_hreq_data[61]", "lnk_hreq_data[62]", "lnk_hreq_data[63]", "mem_req_data[41]",
         "mem_req_data[42]", "mem_req_data[43]", "mem_req_data[44]", "mem_req_data[45]",
         "mem_req_data[46]", "mem_req_data[47]", "mem_req_data[48]", "mem_req_data[49]",
         "mem_req_data[50]", "mem_req_data[51]", "mem_req_data[52]", "mem_req_data[53]",
         "mem_req_data[54]", "mem_req_data[55]", "mem_req_data[56]", "mem_req_data[57]",
         "mem_req_data[58]", "mem_req_data[59]", "mem_req_data[60]", "mem_req_data[61]",
         "mem_req_data[62]", "mem_req_data[63]"]
reason = "bits that the interface specification defines as zero: reserved register bits, and the bits above the host tag and above the slot number"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

[power]
mode = "func"
workload = "test=workload"
