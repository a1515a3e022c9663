# supplies of the buffers that repair added
# repair_design leaves new cells off VDD and VSS until the next global_connect.
global_connect
