# Antenna repair after global routing

# Repair with a margin of 30% on the ratio, because the detailed route comes
# out longer than the global one.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas
