# ============================================================================
# pictures.mk : drop maps and layout views for the run records
# ============================================================================
# The pictures read the top's last sign-off run as it stands: its copy of
# the DEF it judged and its voltage files. They are never prerequisites, so
# drawing a picture never starts a layout stage.
PICTURES         := $(BUILD)/pictures
PICTURE_DEF      ?= $(SIGNOFF_OUT)/xtc_top/layout/final.def
PICTURE_IR       ?= $(SIGNOFF_OUT)/xtc_top/ir
PICTURE_THREADS  ?= 2
PICTURE_CHANNEL  ?= 3
PICTURE_WIDTH    ?= 2400
PICTURE_VIEWER    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(PICTURE_THREADS) -exit

.PHONY: top-pictures top-drop-maps top-views

top-drop-maps:
	$(PYTHON) scripts/drop_map.py $(PICTURE_IR)/VDD.voltage.csv $(PICTURE_IR)/VSS.voltage.csv $(PICTURE_DEF) \
	    $(PICTURES) --lef $(LANE_LEF) --lef $(SRAM_LEF) --limits signoff/xtc_top.limits.toml

# The viewer writes PPM, which picture.py joins and reduces to 64 colours
top-views:
	@test -f $(PICTURE_DEF) || { echo "top-views: no DEF at $(PICTURE_DEF)"; exit 1; }
	mkdir -p $(PICTURES)/views
	IMAGE_DEF=$(PICTURE_DEF) IMAGE_DIR=$(PICTURES)/views IMAGE_WIDTH=$(PICTURE_WIDTH) IMAGE_CHANNEL=$(PICTURE_CHANNEL) \
	    LANE_LEF=$(LANE_LEF) $(PICTURE_VIEWER) flow/xtc_top/image_views.tcl \
	    > $(PICTURES)/views/image_views.log 2>&1 || { tail -20 $(PICTURES)/views/image_views.log; exit 1; }
	@grep "^image_views:" $(PICTURES)/views/image_views.log
	$(PYTHON) scripts/picture.py $(PICTURES)/views/full.ppm --colours 64 --out $(PICTURES)/top_full.png
	$(PYTHON) scripts/picture.py $(PICTURES)/views/channel_supply.ppm $(PICTURES)/views/channel_signal.ppm \
	    --colours 64 --title "Channel east of lane $(PICTURE_CHANNEL) over the lane row, with 2 um of each lane" \
	    --label "Cells and straps: M5 crimson, M6 cyan, M7 pink" \
	    --label "Cells and signal routes on M1 to M7" --out $(PICTURES)/top_channel.png
	rm -f $(PICTURES)/views/*.ppm

top-pictures: top-drop-maps top-views
	@ls -l $(PICTURES)/*.png
