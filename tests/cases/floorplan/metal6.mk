# Signals allowed onto TopMetal1, which carries power
include flow/config.mk
export MAX_ROUTING_LAYER = TopMetal1
