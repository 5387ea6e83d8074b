# Spares taken by released metal-only changes, CHANGE SPARE a line, from each change's
# change file. The ECO stage refuses a change that names a spare listed here for another
# change, and the map scripts pick only from the rest (scripts/eco_map.py).
