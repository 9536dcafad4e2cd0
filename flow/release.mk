# Release 1.2's layout, the start of release 1.3's metal-only ECO.
# The start is rebuilt by release 1.2's own flow from its commit on main, in a
# folder of its own: the commit's files are extracted by git archive and built
# there with the thread count that release 1.2's release run pinned, so the
# databases repeat that run's byte for byte (make compare-start checks it
# against another build of the same commit).

REL12_COMMIT := cf17d16ef968efd978c1c7ba8b7132a62e9f1ba7
REL12_DIR := build/release-1.2
REL12_SRC := $(REL12_DIR)/src
REL12_BUILD := $(REL12_SRC)/build
REL12_THREADS := 8
REL12_PNR := $(REL12_BUILD)/pnr
START_DB := $(REL12_PNR)/final.odb
START_SYNTH := $(REL12_BUILD)/synth/dronero_ore.v

$(REL12_SRC)/commit.txt:
	rm -rf $(REL12_SRC)
	mkdir -p $(REL12_SRC)
	git archive --format=tar $(REL12_COMMIT) | tar -x -C $(REL12_SRC)
	echo $(REL12_COMMIT) > $@

# final.gds is built too, since the ECO's sign-off compares layers with it
$(START_DB): | $(REL12_SRC)/commit.txt
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(REL12_SRC) THREADS=$(REL12_THREADS) FLOW_HOME=$(FLOW_HOME) final gds

.PHONY: start compare-start
start: $(START_DB)

# COMPARE_B: another build folder of release 1.2, such as its release run's
COMPARE_START_REPORT ?= $(REL12_DIR)/compare_start.txt
compare-start: $(START_DB)
	@test -n "$(COMPARE_B)" || (echo "COMPARE_B names no build folder"; exit 1)
	scripts/compare_builds.sh $(REL12_BUILD) $(COMPARE_B) $(COMPARE_START_REPORT)
