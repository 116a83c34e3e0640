# Port buffers come in during global placement, after the grid was connected.
global_connect
