# four-line part, the outline of release 1.0
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/yucca_bf.toml
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
HANDOFF := $(BUILD)/handoff
CORE_WIDTH := 240.192
CORE_HEIGHT := 159.840
LAYOUT_PICTURE := doc/layout.png
