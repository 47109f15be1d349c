# ECO 1, top: ID reads 0x4D450002
# The ring loads read_bytes with the read value as byte 1 arrives, and
# _01182_ is the existing decode of address 0 in that cycle. There bit 0 of
# the loaded word must clear and bit 1 must set. Bit 0 passes a MUX2 whose
# other input stays on its group's tie-low, and bit 1 an OR built of a NOR2 and
# an inverter.
spare_gate id_bit_0 mux2 {A0 _01044_ S _01182_} {X eco1_read_bit_0}
reconnect {u_ring_slave.read_bytes[0]$_DFFE_PN0P_} D eco1_read_bit_0
spare_gate id_bit_1_low nor2 {A _01060_ B _01182_} {Y eco1_read_bit_1_n}
spare_gate id_bit_1 inv {A eco1_read_bit_1_n} {Y eco1_read_bit_1}
reconnect {u_ring_slave.read_bytes[1]$_DFFE_PN0P_} D eco1_read_bit_1
