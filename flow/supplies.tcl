# Repair buffers onto the supplies
global_connect
