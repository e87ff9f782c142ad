STAMP_DIR := build/stamps

# stamps of the inputs that a stage reads, each holding its input's checksum
source_stamps = $(patsubst %,$(STAMP_DIR)/source/%.sum,$(1))
built_stamps = $(foreach file,$(1),$(call first_stamp,$(file),$(STAMP_DIR)/built/$(file).sum))

# a stage on the previous database, with the scripts that every own stage reads
stage_inputs = $(call built_stamps,$(1)) $(call source_stamps,flow/load.tcl flow/func.sdc $(2))

# A stamp is written again only when its input's checksum changes, so a touched but unchanged input leaves
# it, and the stage after it, as they are. A new stamp takes its input's date, so that a build made before
# the stamps existed is judged once by dates and not rebuilt. The shell runs while make expands the recipe,
# which it also does under make -n.
refresh_stamp = $(shell if [ -f $(1) ]; then \
  mkdir -p $(dir $(2)); \
  sum=$$(sha1sum < $(1) | cut -d ' ' -f 1); \
  if [ ! -f $(2) ]; then echo $$sum > $(2); touch -r $(1) $(2); \
  elif [ "$$(cat $(2))" != "$$sum" ]; then echo $$sum > $(2); echo "echo stamp: $(1) changed"; fi; \
  fi)

# A database built before the stamps existed gets its stamp as the makefile is read, because make -n would
# otherwise take the missing stamp as a change and list every later stage.
first_stamp = $(shell if [ -f $(1) ] && [ ! -f $(2) ]; then \
  mkdir -p $(dir $(2)); sha1sum < $(1) | cut -d ' ' -f 1 > $(2); touch -r $(1) $(2); \
  fi)$(2)

# The + makes make -n read a source stamp's date after the recipe, so an unchanged source shows no work.
# Stamps of built files have no +, so that under make -n a stage that would run counts as changing its
# database and the later stages are listed too.
$(STAMP_DIR)/source/%.sum: %
	+@$(call refresh_stamp,$<,$@)

$(STAMP_DIR)/built/%.sum: %
	@$(call refresh_stamp,$<,$@)

.PRECIOUS: $(STAMP_DIR)/source/%.sum $(STAMP_DIR)/built/%.sum
