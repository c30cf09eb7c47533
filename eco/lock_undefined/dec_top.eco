# no change at the top: its stage reads the changed tile's views and merges
# the changed tile's stream into all eight instances
