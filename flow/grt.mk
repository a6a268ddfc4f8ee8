# Global route settings

# Repair on routed wires keeps the flow's defaults
