# Worst setup and hold paths of a sign-off run, for its run record
# make worst-paths [WORST_PATHS_RUN=... WORST_PATHS_OUT=...]

WORST_PATHS_RUN ?= build/signoff/tre_slice
WORST_PATHS_OUT ?= build/worst_paths.rst

# Written beside the target first, so that a failed parse leaves no table behind
worst-paths:
	@mkdir -p $(dir $(WORST_PATHS_OUT))
	@python3 scripts/worst_paths.py $(WORST_PATHS_RUN) > $(WORST_PATHS_OUT).part \
		|| { rm -f $(WORST_PATHS_OUT).part; exit 1; }
	@mv $(WORST_PATHS_OUT).part $(WORST_PATHS_OUT)
	@echo "worst paths of $(WORST_PATHS_RUN) in $(WORST_PATHS_OUT)"

.PHONY: worst-paths
