# Supply pins of the buffers that timing-driven placement added
global_connect
