# flops without a scan twin, falling-edge flops, latches, and clock gates other than the placed ones
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*
# The kit's hold cells (HB1xp67 to HB4xp67) are among the *xp* cells, and hold repair
# after the clock tree takes them off the list (flow/cts.tcl). Repair keeps to LVT and
# SLVT, because its weak RVT buffers broke the slew limit at SS after extraction.
# The scan flops are the exception: repair may size them within RVT but never swaps
# them to LVT or SLVT, whose faster clock to output took a hold cell on about half of
# their scan links. The RVT cells are listed by first letter, because the patterns
# take no character classes and SDFH must stay usable.
LAYOUT_DONT_USE_RVT = $(foreach letter,A B C D F H I M N O T X,$(letter)*_ASAP7_75t_R)
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICG* $(LAYOUT_DONT_USE_RVT) \
	SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL
