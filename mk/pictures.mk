# ============================================================================
# pictures.mk: layout, clock tree, routing and spare-cell pictures
# ============================================================================

PICTURES_DEF    ?= $(FLOW_OUT)/final.def
PICTURES_DIR    ?= $(BUILD)/pictures
PICTURES_TAG    ?= $(DESIGN)
PICTURES_SOURCE ?= $(PICTURES_DEF)
PICTURES_LOG    ?= $(BUILD)/pictures
PICTURES_HEIGHT ?= 1500

# The nets of a metal-only patch, whose track use the routing table gives
PICTURES_NETS   ?= $(wildcard $(dir $(PICTURES_DEF))touched_nets.txt)

PICTURES_BAD_DEF    := tests/cases/pictures_bad.def.txt
PICTURES_BAD_EXPECT := tests/cases/pictures_bad.expect

# $(1) script, $(2) picture name, $(3) further settings
define picture_run
	IMAGE_LEF="$(KIT_LEF_FILES)" IMAGE_DEF=$(PICTURES_DEF) IMAGE_FILE=$(PICTURES_DIR)/$(PICTURES_TAG)_$(2).png \
	IMAGE_HEIGHT=$(PICTURES_HEIGHT) $(3) klayout -zz -r flow/$(1).py > $(PICTURES_LOG)/$(PICTURES_TAG)_$(2).log 2>&1 \
	    || { tail -n 20 $(PICTURES_LOG)/$(PICTURES_TAG)_$(2).log; false; }
endef

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The DEF is taken as it stands, so that any layout can be drawn without
# running the flow.
.PHONY: pictures
pictures:
	@test -f $(PICTURES_DEF) || { echo "pictures: no DEF at $(PICTURES_DEF)"; false; }
	@mkdir -p $(PICTURES_DIR) $(PICTURES_LOG)
	$(call picture_run,image_layout,layout)
	$(call picture_run,image_clock,clock)
	@cat $(PICTURES_LOG)/$(PICTURES_TAG)_clock.log
	$(call picture_run,image_routing,routing,IMAGE_TABLE=$(PICTURES_DIR)/$(PICTURES_TAG)_routing.txt IMAGE_SOURCE="$(PICTURES_SOURCE)" IMAGE_NETS=$(PICTURES_NETS))
	@cat $(PICTURES_DIR)/$(PICTURES_TAG)_routing.txt
	@if grep -q '^ *- spare_' $(PICTURES_DEF); then \
	    $(call picture_run,image_spares,spares) && cat $(PICTURES_LOG)/$(PICTURES_TAG)_spares.log; fi

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# Each script named in the expect file must stop on the bad DEF, with the
# message given there.
.PHONY: pictures-bad
pictures-bad:
	@mkdir -p $(PICTURES_LOG)
	@grep -v '^#' $(PICTURES_BAD_EXPECT) | while read script message; do \
	    if IMAGE_LEF="$(KIT_LEF_FILES)" IMAGE_DEF=$(PICTURES_BAD_DEF) \
	        IMAGE_FILE=$(PICTURES_LOG)/bad_$$script.png IMAGE_TABLE=$(PICTURES_LOG)/bad_$$script.txt \
	        klayout -zz -r flow/$$script.py > $(PICTURES_LOG)/bad_$$script.log 2>&1; then \
	        echo "$$script passed a bad layout"; exit 1; \
	    fi; \
	    grep -qF "error: $$message" $(PICTURES_LOG)/bad_$$script.log \
	        || { echo "$$script stopped without the message: $$message"; tail -n 5 $(PICTURES_LOG)/bad_$$script.log; exit 1; }; \
	    echo "$$script stopped on the bad case: $$message"; \
	done
