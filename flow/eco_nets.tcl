# Nets routed again in the repair stage

# Each level's nets that the repair stage routes again below the layer
# named, because the sign-off's routing check found a spacing there that
# the router's own check passes. At htd, _1320_ ended one TopMetal1 wire
# 2.3 um beside the start of its next, at (1826.8, 785.8) um.
set eco_held_nets [dict get {
    htd {_1320_ Metal5}
    htd8 {}
} $::env(DESIGN)]
