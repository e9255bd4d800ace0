PICTURES := build/pictures
PICTURE_SCRIPT := flow/scripts/layout_picture.py
PICTURE_WIDTH := 1600
PICTURE_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: pictures pictures-eco

# The pictures are drawn from the GDS files as they stand and do not name them as prerequisites,
# because their stamps would otherwise start the place-and-route runs behind them.
define picture
	@test -f $(1) || { echo "pictures: $(1) does not exist, build it first"; exit 1; }
	$(call run,$(PICTURES)/logs/$(basename $(notdir $(2))).log,klayout -zz -r $(PICTURE_SCRIPT) -rd gds=$(1) \
	  -rd out=$(2) -rd width=$(PICTURE_WIDTH) -rd lefs='$(PICTURE_LEFS)')
	@ls -l $(2)
endef

pictures:
	@mkdir -p $(PICTURES)/logs
	$(call picture,$(TOP)/final.gds,$(PICTURES)/sfb_top_die.png)
	$(call picture,$(PART)/final.gds,$(PICTURES)/sfb_part_final.png)

# the signature-match ECO's partition and the top reassembled over it
pictures-eco:
	@mkdir -p $(PICTURES)/logs
	$(call picture,$(ECO)/final.gds,$(PICTURES)/sfb_part_eco_final.png)
	$(call picture,$(TOP_ECO)/final.gds,$(PICTURES)/sfb_top_eco_die.png)
