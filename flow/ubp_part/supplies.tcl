# Supply connections

# Connect the supply pins of the buffers and ties that placement and repair
# have added, by the rules that the power grid step stored.
global_connect
