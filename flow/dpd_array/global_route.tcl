# Ports on the partitions' edges

# Give each port that meets a partition pin at the die's edge that pin's metal, since the partition's obstruction leaves the port no other way in
promote_pins
