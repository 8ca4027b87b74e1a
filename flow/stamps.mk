# Content stamps. A stage follows the stamp of its inputs, not the inputs themselves: the stamp holds the
# inputs' SHA-256 sums and is rewritten, which gives it a new date, only when a sum or the list changes. A
# checkout, a copy or a rewrite with the same content then redoes nothing, and an edit redoes the stage.
# A stamp written for the first time takes the date of its newest input, so a build made before the stamps
# existed is judged as make judged it. Each make writes its sums to a file of its own, so that makes running side by
# side, as the lanes of make signoff do, never read one another's half-written sums.
STAMP_DIR := $(BUILD)/stamps

.PHONY: stamp-always
stamp-always:

# stamp rule: name, input files
define stamp_rule
$(STAMP_DIR)/$(1).sum: stamp-always $(2)
	@mkdir -p $(STAMP_DIR)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new || { rm -f $$$$new; exit 1; }; \
	if [ ! -f $$@ ]; then mv $$$$new $$@; touch -r "$$$$(ls -t $(2) | head -1)" $$@; \
	elif cmp -s $$$$new $$@; then rm $$$$new; \
	else mv $$$$new $$@; echo "stamp: the inputs of $(1) changed"; fi
endef

# the stamp file of a stage
stamp = $(STAMP_DIR)/$(1).sum
