# =============================================================================
# config.mk : alder_cce functional ECO settings
# =============================================================================

# The top's own settings, with the ECO's results in a folder of their own
include $(dir $(lastword $(MAKEFILE_LIST)))../alder_cce/config.mk

export DESIGN_NICKNAME = alder_cce_eco
export LEVEL_DIR       = $(PROJECT)/build/alder_cce_eco

# The patched sources
ECO_SOURCE         := $(PROJECT)/build/eco/src
export VERILOG_FILES = $(addprefix $(ECO_SOURCE)/,$(shell $(PYTHON3) -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ECO_SOURCE)/design.json 2>/dev/null))
