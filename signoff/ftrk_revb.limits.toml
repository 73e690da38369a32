# Cornflower-FTRK limits, revision B
#
# Revision B keeps every limit of revision A but the pixel input and
# track-record output budgets. This file is included ahead of A's, so its two
# port entries are the first to match those ports and bind.

kind = "block"
kit = "ihp-sg13g2"

# Pixel input, core clock
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.0]

# Track-record output, fabric clock
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.5]
