# SRAMs ahead of their read registers
# The tree builds this latency as skew on the macros' own branch and then
# removes it. Clocking the SRAMs early gives the read data (DOUT to its read
# register) time that the address and write data have to spare.
set sram_clock_pins [get_pins {*.u_macro/*_CLK}]
set_clock_latency $::env(SRAM_CLOCK_LEAD) $sram_clock_pins
puts "SRAM clock pins ahead of the tree: [llength $sram_clock_pins]"
