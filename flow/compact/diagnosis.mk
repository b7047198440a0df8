# diagnosis of the release 1.3 base slice
# The compact floorplan is weighed on the routed release 1.3 base slice: a
# global route of its stripped database with the slice's settings, timing at
# 1,000 ps on its final parasitics, and the track demand and congestion picture
# of its detailed routes.
COMPACT_DIAGNOSIS = $(BUILD)/compact/diagnosis
COMPACT_DIAGNOSIS_LAYOUT = $(SPARE_SLICE_LAYOUT_base)
COMPACT_DIAGNOSIS_DB = $(COMPACT_DIAGNOSIS_LAYOUT)/results/6_final.odb
COMPACT_DIAGNOSIS_DEF = $(COMPACT_DIAGNOSIS_LAYOUT)/final/$(SLICE).def
COMPACT_DIAGNOSIS_SPEF = $(COMPACT_DIAGNOSIS_LAYOUT)/final/$(SLICE).spef
COMPACT_DIAGNOSIS_TITLE = release 1.3 base slice, run cd-1: routed track use by layer
COMPACT_DIAGNOSIS_ENV = LIB_FILES="$(call slice_libs,SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILES="$(SLICE_FUNC_SDC) $(ECO_SDC)" CLOCK_PERIOD=$(ECO_PERIOD) \
  DIAGNOSIS_DB=$(COMPACT_DIAGNOSIS_DB) DIAGNOSIS_SPEF=$(COMPACT_DIAGNOSIS_SPEF) DIAGNOSIS_OUT=$(COMPACT_DIAGNOSIS)

# The layout's rule writes the database and the parasitics with its DEF, so the
# stamp waits on the DEF and then reads all three.
$(COMPACT_DIAGNOSIS)/inputs.stamp: FORCE | $(COMPACT_DIAGNOSIS_DEF)
	@mkdir -p $(@D)
	@echo '$(COMPACT_DIAGNOSIS_ENV) $(PNR_RUN)' > $@.settings
	$(call content_stamp,$@,$@.settings $(COMPACT_DIAGNOSIS_DB) $(COMPACT_DIAGNOSIS_DEF) $(COMPACT_DIAGNOSIS_SPEF) \
	  $(SLICE_FUNC_SDC) $(ECO_SDC) $(SLICE_SRAM_LEFS))

# global route and timing
$(COMPACT_DIAGNOSIS)/usage.txt: $(COMPACT_DIAGNOSIS)/inputs.stamp flow/compact/diagnosis_route.tcl
	$(COMPACT_DIAGNOSIS_ENV) $(PNR_RUN) flow/compact/diagnosis_route.tcl > $(COMPACT_DIAGNOSIS)/route.log 2>&1 \
	  || { tail -n 40 $(COMPACT_DIAGNOSIS)/route.log; exit 1; }

# track demand, macro pins and the picture
$(COMPACT_DIAGNOSIS)/channels.txt: $(COMPACT_DIAGNOSIS)/inputs.stamp flow/compact/diagnosis_tracks.py
	$(PYTHON) flow/compact/diagnosis_tracks.py --def $(COMPACT_DIAGNOSIS_DEF) $(addprefix --lef ,$(SLICE_SRAM_LEFS)) \
	  --title "$(COMPACT_DIAGNOSIS_TITLE)" --out $(COMPACT_DIAGNOSIS)

# without its date chunks the picture is the same on every run
$(COMPACT_DIAGNOSIS)/compact_diagnosis.png: $(COMPACT_DIAGNOSIS)/channels.txt
	convert $(COMPACT_DIAGNOSIS)/compact_diagnosis.svg -colors 32 -strip $@

.PHONY: compact-diagnosis
compact-diagnosis: $(COMPACT_DIAGNOSIS)/usage.txt $(COMPACT_DIAGNOSIS)/channels.txt $(COMPACT_DIAGNOSIS)/compact_diagnosis.png
	@cat $(COMPACT_DIAGNOSIS)/usage.txt
	@grep -h '^channel [0-9] x\|^column [A-Z] (' $(COMPACT_DIAGNOSIS)/channels.txt $(COMPACT_DIAGNOSIS)/corridor.txt
	@head -n 6 $(COMPACT_DIAGNOSIS)/endpoints.txt

# the picture of the diagnosis record
doc/images/compact_diagnosis.png: $(COMPACT_DIAGNOSIS)/compact_diagnosis.png
	cp $< $@
