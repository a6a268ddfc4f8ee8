# Finishing settings

# GDS merge
# The register-file macro has no layout, like the SRAM macros.
export GDS_ALLOW_EMPTY = fake.*
