# SUPPLY PINS
# The ECO's cells have no supply nets until they are connected. The
# release's threshold swaps are already in its final database, so the
# final stage of the ECO makes no new ones.
global_connect
