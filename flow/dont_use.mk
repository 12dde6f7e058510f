# flops without a scan twin, falling-edge flops, latches, and clock gates other than the placed ones
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*
# The kit's hold cells (HB1xp67 to HB4xp67) are among the *xp* cells, and hold repair
# after the clock tree takes them off the list (flow/cts.tcl). The regular-threshold
# library is loaded for the scan flops alone, which the scan replacement places.
# Repair keeps to LVT and SLVT, because its weak RVT buffers broke the slew limit at
# SS after extraction.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICG* *_ASAP7_75t_R
