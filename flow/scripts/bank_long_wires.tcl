# long nets in the channel
# The channel's soft blockage keeps global placement, and the buffers that it adds, out of the channel, so the
# reset, scan, test and ring nets that run along it kept spans of up to 5.9 mm. Repair splits every net longer
# than MAX_WIRE_LENGTH, and the legaliser puts the new buffers on the channel's rows.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# supplies of the buffers that repair added
global_connect
