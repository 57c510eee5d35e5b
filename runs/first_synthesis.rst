First synthesis and the FIFO depth
==================================

Both levels were synthesized by the flow (``make slice-synth``, ``make top-synth``) at full size
from the first complete RTL. The top was synthesized with the slice as a black box.

====================  ======  ===========  ============
level                 cells   flops        estimate
====================  ======  ===========  ============
``fsr_slice``         16,122  2,826        about 23,000
``fsr_top``, depth 5  15,906  about 2,940  about 16,000
``fsr_top``, depth 6  17,708
``fsr_top``, depth 8  21,119  3,854
====================  ======  ===========  ============

Each entry of ``QUAD_FIFO_DEPTH`` costs about 1,800 cells in the flow's mapping (four FIFOs of 73
bits and their read multiplexers). Depth 5 comes nearest the estimate of 16,000 top cells, so it is
the default. The top keeps eight scan chains of its own on ``scan_in[39:32]``, which at depth 5 hold
about 370 flops each.

The slice is 30% under its estimate. The valid and sealed maps, the free-node counters and the output
queue are about 2,800 flops, as planned, but the allocation and pixel selection logic came out
smaller than the estimate assumed. Nothing was added to reach the estimate. Hold buffers on the SRAM
inputs, which the design review expected at 4,000 to 5,000 a slice, come after the clock tree.
