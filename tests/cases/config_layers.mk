# ============================================================================
# config_layers.mk    Flow settings with signals routed above Metal5
# ============================================================================

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
