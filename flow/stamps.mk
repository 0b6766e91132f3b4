# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# so a build folder stays valid across a fresh checkout. A stamp holds the
# sums of a list of sources, relative to the checkout, and is rewritten only
# when a sum differs; targets depend on the stamp. A missing source fails.
ifndef STAMPS_MK
STAMPS_MK := 1

.PHONY: FORCE_STAMP
FORCE_STAMP:

# Both top revisions' builds run side by side and read the same stamps, so
# each writes a file of its own and renames it into place.
# $(1) stamp file, $(2) sources under $(ROOT)
define content_stamp
$(1): FORCE_STAMP
	@mkdir -p $$(dir $$@)
	@new=$$$$(mktemp $$@.XXXXXX) && cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)) > $$$$new \
	  || { rm -f $$$$new; exit 1; }; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "sources of $$(notdir $$@) changed"; fi
endef

# A stage of the stock flow whose hooks changed is removed, so that it and
# the stages after it run again. The hooks' sums are kept beside the stage's
# database, and written when the stage is about to be built. The stock flow
# dates the floorplan's hooks itself, so it is given them as old files (-o).
# $(1) database, $(2) hooks under $(ROOT)
define drop_changed
sums="$$(cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(2)))" || exit 1; \
if [ -f $(1) ] && [ "$$sums" != "$$(cat $(1).inputs 2> /dev/null)" ]; then \
  echo "hooks of $(notdir $(1)) changed: redo it"; rm -f $(1); fi; \
[ -f $(1) ] || printf '%s\n' "$$sums" > $(1).inputs
endef

endif
