# Placement wrap-up

# Connect the supply pins of the buffers that placement added
global_connect
