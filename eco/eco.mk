# every eco/*.patch is written by diff -u from the project root and applies with patch -p1
ECO_BUILD = build/tsm_eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_HASHES = $(ECO_BUILD)/hashes
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREE_DIRS = rtl tb model tests doc
ECO_TREE_FILES = design.json

# patches that name no file outside rtl/, from the pairs of --- and +++ lines
eco_patch_files = $(shell awk '/^--- / { old = $$2; next } /^\+\+\+ / && old != "" { print old; print $$2 } { old = "" }' $(1) | sort -u)
eco_rtl_only = $(if $(filter-out /dev/null rtl/% a/rtl/% b/rtl/%,$(call eco_patch_files,$(1))),,$(1))
ECO_RTL_PATCHES = $(foreach patch,$(ECO_PATCHES),$(call eco_rtl_only,$(patch)))

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_RTL_INPUTS = $(sort $(wildcard rtl/*)) $(ECO_RTL_PATCHES)
ECO_TREE_SOURCES = $(shell find $(ECO_TREE_DIRS) -type f -not -path '*/__pycache__/*')
ECO_TREE_INPUTS = $(sort $(ECO_TREE_SOURCES) $(ECO_TREE_FILES)) $(ECO_PATCHES)

# no fuzz, so a patch whose context has moved stops make
ECO_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1

.PHONY: eco-rtl eco-synth eco-tree eco-design

eco-rtl: $(ECO_RTL_FILES)
eco-synth: $(ECO_BUILD)/1_synth.v
eco-tree: $(ECO_TREE)/design.json
eco-design: $(ECO_BUILD)/design.json

$(ECO_HASHES)/%: HASHES = $(ECO_HASHES)

$(ECO_HASHES)/rtl: FORCE
	$(call content_hash,$(ECO_RTL_INPUTS),$(ECO_RTL_PATCHES))
$(ECO_HASHES)/tree: FORCE
	$(call content_hash,$(ECO_TREE_INPUTS),$(ECO_PATCHES))

# patched rtl/
$(ECO_RTL_FILES) &: $(ECO_HASHES)/rtl
	@rm -rf $(ECO_BUILD)/rtl_stage
	@mkdir -p $(ECO_BUILD)/rtl_stage
	@cp -r rtl $(ECO_BUILD)/rtl_stage/
	@for patch in $(ECO_RTL_PATCHES); do \
	  echo "apply $$patch to $(ECO_BUILD)/rtl"; \
	  $(ECO_PATCH) -d $(ECO_BUILD)/rtl_stage < $$patch > $(ECO_BUILD)/rtl_stage/patch.log \
	    || { cat $(ECO_BUILD)/rtl_stage/patch.log; echo "$$patch does not apply to rtl/"; exit 1; }; \
	done
	@rm -rf $(ECO_BUILD)/rtl
	@mv $(ECO_BUILD)/rtl_stage/rtl $(ECO_BUILD)/rtl
	@rm -rf $(ECO_BUILD)/rtl_stage

# synthesis, by the base rule and script
# the inner make, in the eco folder, takes the base rule
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/1_synth.v: $(ECO_RTL_FILES) FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"
endif

# sources with every patch
# the tree's rtl/ must equal the synthesized copy, so a patch that mixes rtl/ with other files stops here
$(ECO_TREE)/design.json: $(ECO_HASHES)/tree $(ECO_RTL_FILES)
	@rm -rf $(ECO_BUILD)/tree_stage
	@mkdir -p $(ECO_BUILD)/tree_stage
	@cp -r $(ECO_TREE_DIRS) $(ECO_TREE_FILES) $(ECO_BUILD)/tree_stage/
	@for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch to $(ECO_TREE)"; \
	  $(ECO_PATCH) -d $(ECO_BUILD)/tree_stage < $$patch > $(ECO_BUILD)/tree_stage.log \
	    || { cat $(ECO_BUILD)/tree_stage.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@diff -r $(ECO_BUILD)/rtl $(ECO_BUILD)/tree_stage/rtl > /dev/null \
	  || { echo "the patched rtl/ of the tree differs from $(ECO_BUILD)/rtl"; exit 1; }
	@rm -rf $(ECO_TREE) $(ECO_BUILD)/tree_stage.log
	@mv $(ECO_BUILD)/tree_stage $(ECO_TREE)

# design file of the eco sign-off, with the tree's paths given from the project root
$(ECO_BUILD)/design.json: $(ECO_TREE)/design.json
	@$(PYTHON) -c 'import json, sys; \
	tree = sys.argv[1]; \
	design = json.load(open(tree + "/design.json")); \
	bench = design["bench"]; \
	design.update({key: [tree + "/" + path for path in design[key]] for key in ("files", "inc")}); \
	design.update({key: tree + "/" + design[key] for key in ("spec", "model")}); \
	bench.update({key: [tree + "/" + path for path in bench[key]] for key in ("files", "inc", "data")}); \
	json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_TREE) $@
