# One SRAM's A_MEN comes straight from its enable register.
/ \\u_slots\.u_bank0\.u_macro /,/;/s/\.A_MEN([^)]*)/.A_MEN(\\u_slots.bank_men[0] )/
