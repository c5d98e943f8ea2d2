# Slot banks 0 and 1 take each other's write enable.
s/\.A_WEN(\\u_slots\.bank_wen\[0\] )/.A_WEN(\\u_slots.bank_wen[@] )/
s/\.A_WEN(\\u_slots\.bank_wen\[1\] )/.A_WEN(\\u_slots.bank_wen[0] )/
s/\.A_WEN(\\u_slots\.bank_wen\[@\] )/.A_WEN(\\u_slots.bank_wen[1] )/
