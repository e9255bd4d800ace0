# target | new function | new inputs, where D is the target register's present input net and values are RTL values (the netlist's DFFHQN flops give QN)

# gates on existing register inputs
g_level[2].g_set[s].u_pipe.p3_touch D | D & ~u_match.p2_skip       | u_match.p2_skip (p2_hit & (p2_enqueue | p2_dequeue)), s = 0 and 1, through one shared inverter; synthesis keeps level 2's of the four levels' equal P3 touch tags
u_decide.p7_enqueue D     | D & ~u_match.enqueue_match[6]                  | u_match.enqueue_match[6] (port p6_match_enqueue)
u_decide.p7_underflow D   | D & ~u_match.dequeue_match[6]                  | u_match.dequeue_match[6] (port p6_match_dequeue)
u_decide.vd_valid D       | D | u_match.p7_match_enqueue                   | u_match.p7_match_enqueue (u_match.enqueue_match[7] & u_control.reset_q)
u_decide.st_enqueue D     | D | u_match.p7_match_enqueue                   | u_match.p7_match_enqueue
u_decide.st_pass D        | D | u_match.p7_match_enqueue                   | u_match.p7_match_enqueue
cfg_rdata[k] port buffer A | A | u_match.match_read_data[k]                | u_match.match_read_data[k] (the module's read data register), for k = 0 to 15

# both read data registers load on every read and clear at reset, each zero outside its own registers, so their OR after the registers equals the OR before them

# new loads on existing register inputs and outputs, no gate
u_hash.signature[63:0] D       | tap | u_match.ev_signature[63:0], through a buffer beside each register, into the module's copy u_match.p1_signature
u_regs.access_valid D          | tap | u_match.cfg_valid (that D is cfg_valid & reset_q, which the copy's own reset repeats), copy u_match.access_valid
u_regs.access_write D          | tap | u_match.cfg_write, copy u_match.access_write
u_regs.access_addr[7:0] D      | tap | u_match.cfg_addr[7:0], copy u_match.access_addr
u_regs.access_data[15:0] D     | tap | u_match.cfg_wdata[15:0], copy u_match.access_data
u_control.p2_enqueue Q         | tap | u_match.p2_enqueue, through an inverter beside the register
u_control.p2_dequeue Q         | tap | u_match.p2_dequeue, through an inverter beside the register
u_control.reset_q Q            | tap | u_match.reset_q, through an inverter beside the register
clk                            | tap | a buffer on a frozen clock net feeds the module's own subtree (root, group buffers, gates and their copies)
scan_en                        | tap | SE of u_match clock gates, scan enable of u_match scan flops

# new registers, all in u_match, with a synchronous reset by u_control.reset_q except the twins of registers that have none
u_match.p1_signature[63:0]                            | 64 flops  | P1, twin of u_hash.signature
u_match.access_valid, access_write, access_addr[7:0], access_data[15:0] | 26 flops | twins of u_regs.access_*
u_match.match_read_data[15:0]                         | 16 flops  | the module's read data, loaded on every read
u_match.enable[7:0]                                   | 8 flops   | written at partition register 0x20
u_match.signature[511:0] (entry n slice k = [64n+16k+15:64n+16k]) | 512 flops | written at partition register 0x40 + 4n + k
u_match.p2_equal[7:0]                                 | 8 flops   | P2, each entry's P1 compare registered; p2_hit is their OR
u_match.enqueue_match[7:3]                            | 5 flops   | P3 to P7
u_match.dequeue_match[6:3]                            | 4 flops   | P3 to P6
