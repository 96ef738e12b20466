# Supply connection hook

# Tie the supply pins of cells that the step added
global_connect
