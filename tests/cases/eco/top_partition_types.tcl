# Bit 1 of the ID change mapped onto an A21OI, a type of the partition's spare
# groups that the top's groups do not hold; the ECO must refuse it
spare_gate id_bit_1 a21oi {A1 _01060_ A2 _01060_ B1 _01182_} {Y eco1_read_bit_1_n}
