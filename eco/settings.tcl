# METAL-ONLY CHANGE
# No base stage reads this file, so a setting here cannot move the base.
set eco_patch eco/patch.txt
set eco_top_layer M7
set eco_bottom_layer M2
