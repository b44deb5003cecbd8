# AREA CENSUS OF RELEASES 3.1, 3.0 AND 2.2
# The standard cells of each routed layout by group, port buffer, threshold voltage and hold
# need, from its own netlist and parasitics. The layouts are read as they stand and never
# rebuilt here, and a missing routed file stops the census.
COMPACT_CENSUS := $(COMPACT_BUILD)/census
LP_CENSUS := $(LP_BUILD)/census
AREA_CENSUS := $(AREA_BUILD)/census
CENSUS_THREADS ?= 1
CENSUS_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
census_settings = flow/settings.tcl flow/settings_8800.tcl flow/gates_at_banks.tcl flow/checks.tcl tools/tools.mk \
  tools/verify.mk SPEED_GRADE=$(GRADE) LOW_POWER=1 $(if $(1),flow/settings_$(1).tcl) OUTLINE=$(1)

.PHONY: area_census area_census_3_1

area_census: $(COMPACT_CENSUS)/census.txt $(LP_CENSUS)/census.txt $(COMPACT_CENSUS)/against_2_2.txt
	@sed -n '/^Cells by group/,/^Memories/p' $(COMPACT_CENSUS)/against_2_2.txt

# Release 3.1 against release 3.0, in the same groups
area_census_3_1: $(AREA_CENSUS)/against_3_0.txt
	@sed -n '/^Cells by group/,/^Memories/p' $(AREA_CENSUS)/against_3_0.txt

# HOLD NEEDS
# One session a mode and corner, so that make -j sets how many run at once.
# $(1) layout folder, $(2) outline, $(3) view, $(4) routed stage, $(5) level
define census_view
$(1)/census/stamps/needs_$(3).sha: FORCE
	@scripts/stamp.sh $$@ $(1)/pnr/$(4).odb $(1)/pnr/$(4).spef scripts/hold_needs.tcl scripts/check_common.tcl \
	  constraints/$(firstword $(subst _, ,$(3))).sdc $(SDC_INCLUDES) $(CORNER_VIEWS) $(call census_settings,$(2)) \
	  VIEW=$(3) $(if $(5),flow/settings_$(5).tcl LEVEL=$(5))

$(1)/census/needs_$(3).tsv: $(1)/census/stamps/needs_$(3).sha
	env DB=$(1)/pnr/$(4).odb SPEF=$(1)/pnr/$(4).spef MODE=$(firstword $(subst _, ,$(3))) \
	  CORNER=$(lastword $(subst _, ,$(3))) OUT=$$@ SPEED_GRADE=$(GRADE) LOW_POWER=1 OUTLINE=$(2) LEVEL=$(5) \
	  $$(call pnr_script,$(CENSUS_THREADS),scripts/hold_needs.tcl) > $(1)/census/needs_$(3).log 2>&1 \
	  || { tail -3 $(1)/census/needs_$(3).log; exit 1; }
endef

$(foreach view,$(CENSUS_VIEWS),$(eval $(call census_view,$(COMPACT_BUILD),compact,$(view),6_final,)))
$(foreach view,$(CENSUS_VIEWS),$(eval $(call census_view,$(LP_BUILD),,$(view),6_final,)))
$(foreach view,$(CENSUS_VIEWS),$(eval $(call census_view,$(AREA_BUILD),compact,$(view),7_recover,area)))

# CENSUS
census_inputs = $(1)/pnr/6_final.v scripts/cell_census.py scripts/power_breakdown.py $(CELL_LEFS) \
  $(foreach view,$(CENSUS_VIEWS),$(1)/census/needs_$(view).tsv)
census_run = python3 scripts/cell_census.py --netlist $(1)/pnr/6_final.v --label $(2) $(addprefix --lef ,$(CELL_LEFS)) \
  $(foreach view,$(CENSUS_VIEWS),--needs $(1)/census/needs_$(view).tsv)

$(COMPACT_CENSUS)/stamps/census.sha: $(foreach view,$(CENSUS_VIEWS),$(COMPACT_CENSUS)/needs_$(view).tsv) FORCE
	@scripts/stamp.sh $@ $(call census_inputs,$(COMPACT_BUILD))

$(COMPACT_CENSUS)/census.txt: $(COMPACT_CENSUS)/stamps/census.sha
	$(call census_run,$(COMPACT_BUILD),3.0) > $@

$(LP_CENSUS)/stamps/census.sha: $(foreach view,$(CENSUS_VIEWS),$(LP_CENSUS)/needs_$(view).tsv) FORCE
	@scripts/stamp.sh $@ $(call census_inputs,$(LP_BUILD))

$(LP_CENSUS)/census.txt: $(LP_CENSUS)/stamps/census.sha
	$(call census_run,$(LP_BUILD),2.2) > $@

$(AREA_CENSUS)/stamps/census.sha: $(foreach view,$(CENSUS_VIEWS),$(AREA_CENSUS)/needs_$(view).tsv) FORCE
	@scripts/stamp.sh $@ $(AREA_LAYOUT).v scripts/cell_census.py scripts/power_breakdown.py $(CELL_LEFS) \
	  $(foreach view,$(CENSUS_VIEWS),$(AREA_CENSUS)/needs_$(view).tsv)

# Release 3.0 in the first columns, release 3.1 in the second
$(AREA_CENSUS)/against_3_0.txt: $(AREA_CENSUS)/stamps/census.sha $(COMPACT_CENSUS)/stamps/census.sha
	$(call census_run,$(COMPACT_BUILD),3.0) --compare $(AREA_LAYOUT).v --compare-label 3.1 \
	  $(foreach view,$(CENSUS_VIEWS),--compare-needs $(AREA_CENSUS)/needs_$(view).tsv) > $@

# Release 2.2 in the first columns, release 3.0 in the second
$(COMPACT_CENSUS)/against_2_2.txt: $(COMPACT_CENSUS)/stamps/census.sha $(LP_CENSUS)/stamps/census.sha
	$(call census_run,$(LP_BUILD),2.2) --compare $(COMPACT_LAYOUT).v --compare-label 3.0 \
	  $(foreach view,$(CENSUS_VIEWS),--compare-needs $(COMPACT_CENSUS)/needs_$(view).tsv) > $@

# CHECKS OF THE CENSUS SCRIPT
.PHONY: test_census

test_census:
	sh tests/census_checks.sh
