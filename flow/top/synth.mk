# Top synthesis cells

# Synthesis maps the logic and its flip-flops to LVT alone. With RVT first, the top's paths
# between its own registers missed setup at SS by up to 150.3 ps on the routed top, through
# RVT gates and buffers (run top-congestion-9). The clock tree keeps its RVT cells.
TOP_SYNTH_VT = LVT RVT
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_R
