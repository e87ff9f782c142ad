# make -n works on a copy of the stamps, so that a dry run never changes what the next build does
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
STAMP_DIR := build/stamps-dry-run
$(shell rm -rf $(STAMP_DIR); [ ! -d build/stamps ] || cp -a build/stamps $(STAMP_DIR))
else
STAMP_DIR := build/stamps
endif

# stamps of the files that a stage reads, each holding its file's checksum
stamps = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

# a stage on the previous database, with the scripts that every own stage reads
stage_inputs = $(call stamps,$(1) flow/load.tcl flow/func.sdc $(2))

# A stamp is written again only when its file's checksum changes, so a touched but unchanged file leaves it,
# and the stages after it, as they are. A new stamp takes its file's date, so that a build made before the
# stamps existed is judged once by dates and not rebuilt. A database that make -n takes as rebuilt is not
# newer on disk, so its stamp is only touched, to list the later stages too.
refresh_stamp = $(shell if [ -f $(1) ]; then \
  mkdir -p $(dir $(2)); \
  if [ -f $(2) ] && [ ! $(1) -nt $(2) ]; then touch $(2); exit; fi; \
  sum=$$(sha1sum < $(1) | cut -d ' ' -f 1); \
  if [ ! -f $(2) ]; then echo $$sum > $(2); touch -r $(1) $(2); \
  elif [ "$$(cat $(2))" != "$$sum" ]; then echo $$sum > $(2); echo "echo stamp: $(1) changed"; fi; \
  fi)

# The checksum is taken while make expands the recipe, which it also does under make -n, and the + makes
# make -n read the stamp's date again afterwards.
$(STAMP_DIR)/%.sum: %
	+@$(call refresh_stamp,$<,$@)

.PRECIOUS: $(STAMP_DIR)/%.sum
