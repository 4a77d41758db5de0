# After detailed placement

# Join the supply pins of every cell added since the grid
global_connect
