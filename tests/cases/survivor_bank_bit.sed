# ----------------------------------------------------------------------
# survivor_bank_bit.sed
# Bank 5 read data with bit 10 stuck at 0
# ----------------------------------------------------------------------

# Bit 10 of the SRAM read data of bank 5 (class 2, odd bins) reads as 0,
# at every read of the bank's pipeline and of READ_HIST.
/^  hist_sram u_sram ($/i\
  logic [31:0] raw_sram_data;\
\
  assign sram_data = raw_sram_data & ~(32'(BANK == 5) << 10);\

s/^\( *\.read_data *\)(sram_data),$/\1(raw_sram_data),/
