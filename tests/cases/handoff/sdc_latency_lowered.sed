# Late latency of the core capture clock lowered to its early one
/^set_clock_latency -source -early [0-9.]* \[get_clocks {clk_core_capture}\]$/{
  h
  s/^set_clock_latency -source -early \([0-9.]*\) .*$/\1/
  x
}
/^set_clock_latency -source -late [0-9.]* \[get_clocks {clk_core_capture}\]$/{
  G
  s/^\(set_clock_latency -source -late \)[0-9.]*\( \[get_clocks {clk_core_capture}\]\)\n\(.*\)$/\1\3\2/
}
