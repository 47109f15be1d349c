# ECO 1, partition: the flat test becomes d < 16384
# The flat test is a NAND4 of four NOR4 groups of divisor bits 12 to 27. Bits
# 12 and 13 leave it, so the group of bits 12 to 15 gives way to a NOR2 of bits
# 14 and 15, and the old NOR4 stays in place without a load.
spare_gate flat_upper nor2 {A {u_divider.divisor[14]} B {u_divider.divisor[15]}} {Y eco1_flat_upper}
reconnect _28215_ B eco1_flat_upper
unloaded _28212_
