# The late change of the register ring on the routed base top: REVISION (0x0A) reads 0x11,
# and bit 0 of STATUS (0x0B) is set by a load of the ring's copy of the uncorrectable count
# that changes it to a value other than zero, and cleared by the read that returns it.
# Each gate is taken by a spare cell of its kind, as eco/ring_registers.map names.

# signals of the base, by the pin that carries them: name, instance, pin
# The flops hold their true value and drive only its complement (QN).
signal reset_n u_reset_control.u_ring_bypass/_04_ Y
signal in_valid_n u_ring_node.in_valid$_SDFF_PP0_ QN
signal run_length_n[0] u_ring_node.run_length[0]$_SDFFE_PP0P_ QN
signal run_length_n[1] u_ring_node.run_length[1]$_SDFFE_PP0P_ QN
signal run_length_n[2] u_ring_node.run_length[2]$_SDFFE_PP0P_ QN
signal header_here_n u_ring_node.header_here$_SDFFE_PP0P_ QN
signal header_write_n u_ring_node.header_write$_SDFFE_PP0P_ QN
signal address_n[0] u_ring_node.address[0]$_SDFFE_PP0P_ QN
signal address_n[1] u_ring_node.address[1]$_SDFFE_PP0P_ QN
signal address_n[2] u_ring_node.address[2]$_SDFFE_PP0P_ QN
signal address_n[3] u_ring_node.address[3]$_SDFFE_PP0P_ QN
signal address_n[4] u_ring_node.address[4]$_SDFFE_PP0P_ QN
signal address_n[5] u_ring_node.address[5]$_SDFFE_PP0P_ QN
signal address_n[6] u_ring_node.address[6]$_SDFFE_PP0P_ QN
signal address_n[7] u_ring_node.address[7]$_SDFFE_PP0P_ QN
signal forward[0] u_ring_node.ring_out_data[0]$_SDFF_PP0_ D
signal forward[1] u_ring_node.ring_out_data[1]$_SDFF_PP0_ D
signal forward[2] u_ring_node.ring_out_data[2]$_SDFF_PP0_ D
signal forward[3] u_ring_node.ring_out_data[3]$_SDFF_PP0_ D
signal forward[4] u_ring_node.ring_out_data[4]$_SDFF_PP0_ D
signal forward[5] u_ring_node.ring_out_data[5]$_SDFF_PP0_ D
signal forward[6] u_ring_node.ring_out_data[6]$_SDFF_PP0_ D
signal forward[7] u_ring_node.ring_out_data[7]$_SDFF_PP0_ D
signal count_next[0] u_crossing.ring_counters[16]$_SDFFE_PP0P_ D
signal count_next[1] u_crossing.ring_counters[17]$_SDFFE_PP0P_ D
signal count_next[2] u_crossing.ring_counters[18]$_SDFFE_PP0P_ D
signal count_next[3] u_crossing.ring_counters[19]$_SDFFE_PP0P_ D
signal count_next[4] u_crossing.ring_counters[20]$_SDFFE_PP0P_ D
signal count_next[5] u_crossing.ring_counters[21]$_SDFFE_PP0P_ D
signal count_next[6] u_crossing.ring_counters[22]$_SDFFE_PP0P_ D
signal count_next[7] u_crossing.ring_counters[23]$_SDFFE_PP0P_ D
signal count_next[8] u_crossing.ring_counters[24]$_SDFFE_PP0P_ D
signal count_next[9] u_crossing.ring_counters[25]$_SDFFE_PP0P_ D
signal count_next[10] u_crossing.ring_counters[26]$_SDFFE_PP0P_ D
signal count_next[11] u_crossing.ring_counters[27]$_SDFFE_PP0P_ D
signal count_next[12] u_crossing.ring_counters[28]$_SDFFE_PP0P_ D
signal count_next[13] u_crossing.ring_counters[29]$_SDFFE_PP0P_ D
signal count_next[14] u_crossing.ring_counters[30]$_SDFFE_PP0P_ D
signal count_next[15] u_crossing.ring_counters[31]$_SDFFE_PP0P_ D
signal count_n[0] u_crossing.ring_counters[16]$_SDFFE_PP0P_ QN
signal count_n[1] u_crossing.ring_counters[17]$_SDFFE_PP0P_ QN
signal count_n[2] u_crossing.ring_counters[18]$_SDFFE_PP0P_ QN
signal count_n[3] u_crossing.ring_counters[19]$_SDFFE_PP0P_ QN
signal count_n[4] u_crossing.ring_counters[20]$_SDFFE_PP0P_ QN
signal count_n[5] u_crossing.ring_counters[21]$_SDFFE_PP0P_ QN
signal count_n[6] u_crossing.ring_counters[22]$_SDFFE_PP0P_ QN
signal count_n[7] u_crossing.ring_counters[23]$_SDFFE_PP0P_ QN
signal count_n[8] u_crossing.ring_counters[24]$_SDFFE_PP0P_ QN
signal count_n[9] u_crossing.ring_counters[25]$_SDFFE_PP0P_ QN
signal count_n[10] u_crossing.ring_counters[26]$_SDFFE_PP0P_ QN
signal count_n[11] u_crossing.ring_counters[27]$_SDFFE_PP0P_ QN
signal count_n[12] u_crossing.ring_counters[28]$_SDFFE_PP0P_ QN
signal count_n[13] u_crossing.ring_counters[29]$_SDFFE_PP0P_ QN
signal count_n[14] u_crossing.ring_counters[30]$_SDFFE_PP0P_ QN
signal count_n[15] u_crossing.ring_counters[31]$_SDFFE_PP0P_ QN

# gates: name, cell, then pin=signal for the output and each input, and in=PREFIX where
# the spare must come from the clusters of one region

# count changed: same = !(count_next ^ count)
gate same_0 XOR2x1 Y=same[0] A=count_next[0] B=count_n[0]
gate same_1 XOR2x1 Y=same[1] A=count_next[1] B=count_n[1]
gate same_2 XOR2x1 Y=same[2] A=count_next[2] B=count_n[2]
gate same_3 XOR2x1 Y=same[3] A=count_next[3] B=count_n[3]
gate same_4 XOR2x1 Y=same[4] A=count_next[4] B=count_n[4]
gate same_5 XOR2x1 Y=same[5] A=count_next[5] B=count_n[5]
gate same_6 XOR2x1 Y=same[6] A=count_next[6] B=count_n[6]
gate same_7 XOR2x1 Y=same[7] A=count_next[7] B=count_n[7]
gate same_8 XOR2x1 Y=same[8] A=count_next[8] B=count_n[8]
gate same_9 XOR2x1 Y=same[9] A=count_next[9] B=count_n[9]
gate same_10 XOR2x1 Y=same[10] A=count_next[10] B=count_n[10]
gate same_11 XOR2x1 Y=same[11] A=count_next[11] B=count_n[11]
gate same_12 XOR2x1 Y=same[12] A=count_next[12] B=count_n[12]
gate same_13 XOR2x1 Y=same[13] A=count_next[13] B=count_n[13]
gate same_14 XOR2x1 Y=same[14] A=count_next[14] B=count_n[14]
gate same_15 XOR2x1 Y=same[15] A=count_next[15] B=count_n[15]
gate changed_0 NAND2x1 Y=changed_pair[0] A=same[0] B=same[1]
gate changed_1 NAND2x1 Y=changed_pair[1] A=same[2] B=same[3]
gate changed_2 NAND2x1 Y=changed_pair[2] A=same[4] B=same[5]
gate changed_3 NAND2x1 Y=changed_pair[3] A=same[6] B=same[7]
gate changed_4 NAND2x1 Y=changed_pair[4] A=same[8] B=same[9]
gate changed_5 NAND2x1 Y=changed_pair[5] A=same[10] B=same[11]
gate changed_6 NAND2x1 Y=changed_pair[6] A=same[12] B=same[13]
gate changed_7 NAND2x1 Y=changed_pair[7] A=same[14] B=same[15]
gate unchanged_0 NOR2x1 Y=unchanged_quad[0] A=changed_pair[0] B=changed_pair[1]
gate unchanged_1 NOR2x1 Y=unchanged_quad[1] A=changed_pair[2] B=changed_pair[3]
gate unchanged_2 NOR2x1 Y=unchanged_quad[2] A=changed_pair[4] B=changed_pair[5]
gate unchanged_3 NOR2x1 Y=unchanged_quad[3] A=changed_pair[6] B=changed_pair[7]
gate changed_octet_0 NAND2x1 Y=changed_octet[0] A=unchanged_quad[0] B=unchanged_quad[1]
gate changed_octet_1 NAND2x1 Y=changed_octet[1] A=unchanged_quad[2] B=unchanged_quad[3]
gate unchanged NOR2x1 Y=unchanged A=changed_octet[0] B=changed_octet[1]

# count not zero
gate zero_0 NOR2x1 Y=zero_pair[0] A=count_next[0] B=count_next[1]
gate zero_1 NOR2x1 Y=zero_pair[1] A=count_next[2] B=count_next[3]
gate zero_2 NOR2x1 Y=zero_pair[2] A=count_next[4] B=count_next[5]
gate zero_3 NOR2x1 Y=zero_pair[3] A=count_next[6] B=count_next[7]
gate zero_4 NOR2x1 Y=zero_pair[4] A=count_next[8] B=count_next[9]
gate zero_5 NOR2x1 Y=zero_pair[5] A=count_next[10] B=count_next[11]
gate zero_6 NOR2x1 Y=zero_pair[6] A=count_next[12] B=count_next[13]
gate zero_7 NOR2x1 Y=zero_pair[7] A=count_next[14] B=count_next[15]
gate nonzero_0 NAND2x1 Y=nonzero_quad[0] A=zero_pair[0] B=zero_pair[1]
gate nonzero_1 NAND2x1 Y=nonzero_quad[1] A=zero_pair[2] B=zero_pair[3]
gate nonzero_2 NAND2x1 Y=nonzero_quad[2] A=zero_pair[4] B=zero_pair[5]
gate nonzero_3 NAND2x1 Y=nonzero_quad[3] A=zero_pair[6] B=zero_pair[7]
gate zero_octet_0 NOR2x1 Y=zero_octet[0] A=nonzero_quad[0] B=nonzero_quad[1]
gate zero_octet_1 NOR2x1 Y=zero_octet[1] A=nonzero_quad[2] B=nonzero_quad[3]
# flagged = !unchanged & !(zero_octet[0] & zero_octet[1])
gate flagged AOI21x1 Y=flagged A1=zero_octet[0] A2=zero_octet[1] B=unchanged

# read of 0x0A or 0x0B: reset_n & in_valid & run_length == 2 & header_here & !header_write
# & address[7:1] == 7'b0000101
gate select_0 NAND2x1 Y=select_term[0] A=run_length_n[2] B=run_length_n[0]
gate select_1 NAND2x1 Y=select_term[1] A=header_write_n B=address_n[7]
gate select_2 NAND2x1 Y=select_term[2] A=address_n[6] B=address_n[5]
gate select_3 NAND2x1 Y=select_term[3] A=address_n[4] B=address_n[2]
gate select_4 NOR2x1 Y=select_term[4] A=select_term[0] B=select_term[1]
gate select_5 NOR2x1 Y=select_term[5] A=select_term[2] B=select_term[3]
gate select_6 NOR2x1 Y=select_term[6] A=in_valid_n B=run_length_n[1]
gate select_7 NOR2x1 Y=select_term[7] A=header_here_n B=address_n[3]
gate select_8 NAND2x1 Y=select_term[8] A=select_term[4] B=select_term[5]
gate select_9 NAND2x1 Y=select_term[9] A=select_term[6] B=select_term[7]
gate select_10 NOR2x1 Y=select_term[10] A=select_term[8] B=select_term[9]
gate select_11 NAND2x1 Y=select_term[11] A=select_term[10] B=reset_n
gate select_pair NOR2x1 Y=read_pair A=select_term[11] B=address_n[1]
gate select_pair_n INVx1 Y=read_pair_n A=read_pair
gate address_0 INVx1 Y=address_0 A=address_n[0]
gate read_revision NOR2x1 Y=read_revision A=read_pair_n B=address_0
gate read_status NOR2x1 Y=read_status A=read_pair_n B=address_n[0]

# STATUS: next = reset_n & (flagged | status & !read_status)
gate status SDFHx1 QN=status_n D=status_next in=r
gate status_kept NOR2x1 Y=status_kept A=status_n B=read_status
gate status_next_n OAI21x1 Y=status_next_n A1=flagged A2=status_kept B=reset_n
gate status_next INVx1 Y=status_next A=status_next_n

# data byte: forward | read_revision & revision, with STATUS in bit 0
gate status_value INVx1 Y=status A=status_n
gate status_read AOI21x1 Y=forward_status_n A1=read_status A2=status B=forward[0]
gate status_forward INVx1 Y=forward_status A=forward_status_n
gate data_0 AO22x1 Y=data[0] A1=read_revision A2=revision[0] B1=forward_status B2=forward_status
gate data_1 AO22x1 Y=data[1] A1=read_revision A2=revision[1] B1=forward[1] B2=forward[1]
gate data_2 AO22x1 Y=data[2] A1=read_revision A2=revision[2] B1=forward[2] B2=forward[2]
gate data_3 AO22x1 Y=data[3] A1=read_revision A2=revision[3] B1=forward[3] B2=forward[3]
gate data_4 AO22x1 Y=data[4] A1=read_revision A2=revision[4] B1=forward[4] B2=forward[4]
gate data_5 AO22x1 Y=data[5] A1=read_revision A2=revision[5] B1=forward[5] B2=forward[5]
gate data_6 AO22x1 Y=data[6] A1=read_revision A2=revision[6] B1=forward[6] B2=forward[6]
gate data_7 AO22x1 Y=data[7] A1=read_revision A2=revision[7] B1=forward[7] B2=forward[7]

# REVISION 0x11, one tie cell a bit
gate revision_0 TIEHIx1 H=revision[0]
gate revision_1 TIELOx1 L=revision[1]
gate revision_2 TIELOx1 L=revision[2]
gate revision_3 TIELOx1 L=revision[3]
gate revision_4 TIEHIx1 H=revision[4]
gate revision_5 TIELOx1 L=revision[5]
gate revision_6 TIELOx1 L=revision[6]
gate revision_7 TIELOx1 L=revision[7]

# cuts: instance, pin, the signal it takes instead of its own net
cut u_ring_node.ring_out_data[0]$_SDFF_PP0_ D data[0]
cut u_ring_node.ring_out_data[1]$_SDFF_PP0_ D data[1]
cut u_ring_node.ring_out_data[2]$_SDFF_PP0_ D data[2]
cut u_ring_node.ring_out_data[3]$_SDFF_PP0_ D data[3]
cut u_ring_node.ring_out_data[4]$_SDFF_PP0_ D data[4]
cut u_ring_node.ring_out_data[5]$_SDFF_PP0_ D data[5]
cut u_ring_node.ring_out_data[6]$_SDFF_PP0_ D data[6]
cut u_ring_node.ring_out_data[7]$_SDFF_PP0_ D data[7]
