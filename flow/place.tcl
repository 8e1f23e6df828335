# supply pins of the buffers that placement added
global_connect
