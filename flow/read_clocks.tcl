# READ CLOCKS EARLY
# The sample buffers' read clocks are scheduled READ_CLOCK_EARLY_NS ahead of
# the tree's latency, which the tree builder turns into skew and then drops,
# so the SRAM's clock to output starts earlier in the period. Their address
# setup has nanoseconds to spare and their hold only gains, and the read
# data reaches the capture registers over 2 ns after the clock at the fast
# corner, so their hold holds. The clock checks bound the skew that this
# takes, SRAM pins included.
set read_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SAMPLE_SRAM)" *] \
  -filter "lib_pin_name == $::env(READ_CLOCK_PIN)"]
if { [llength $read_clock_pins] == 0 } {
  utl::error FLW 1220 "no read clock pin $::env(READ_CLOCK_PIN) on $::env(SAMPLE_SRAM)"
}
set_clock_latency [expr { -$::env(READ_CLOCK_EARLY_NS) }] $read_clock_pins
utl::info FLW 1221 "read clocks: [llength $read_clock_pins] pins scheduled $::env(READ_CLOCK_EARLY_NS) ns early"
