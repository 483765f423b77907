set top [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count $::env(EQUIV_THREADS)

# LIBRARIES
# The RVT cells, which hold the clock gate and the reset bypass cells that the RTL
# places. The SRAM macros come as array models among the sources, so no SRAM view is
# read.
read_liberty $::env(EQUIV_LIBS)

# DESIGN
read_rtl -top $top $sources

# Each array model holds 16,384 bits, four times the default limit of a memory.
set_memory_limit 16384

# Registers keep their names and polarity, so that both releases pair bit for bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# An always-open gate would else be dropped.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# BITS
# Generic gates as first blasted from the words, before bit-level optimization and mapping
synthesize -effort low -stop_after blast -dump blast=$out
