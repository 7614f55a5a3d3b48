# Releases, each rebuilt from its own release commit with its own make signoff and sign-off
# configuration, in a folder of its own under build/:
#   release 1.0  ed9327c  back-end run 19, signoff/capture_aligner.toml of that commit
#   release 1.1  877506b  release 1.0's layout with the store bank ECO,
#                         signoff/capture_aligner_eco.toml of that commit
#   release 1.2  dc88254  back-end run 33 on the rtl with clock gates on register groups,
#                         signoff/capture_aligner.toml of that commit
#   release 1.3  602b690  back-end run 43, release 1.2's rtl with 58 spare groups,
#                         signoff/capture_aligner.toml of that commit
#   release 1.4  0c299ab  back-end run 45, the merger, ingress and link repair,
#                         signoff/capture_aligner.toml of that commit
# The commit's files are taken from git (the checkout must hold its history), so that the
# rebuild sees exactly what was released. Release 1.2's to 1.4's make signoff run the lockstep bench,
# which takes release 1.1's rtl from the history with git archive. build/ may be a link out
# of the checkout, where git finds no repository, so those releases' folders are clones of the
# checkout at its commit rather than an extract of the commit's files. RELEASE_FLAGS go to
# that commit's sign-off command: --release applies the release bars, with its committed views
# (rebuilt) and its recorded figures (record). The release's lock check has no locked files
# to compare in that folder, and says so.
RELEASE_1_0_COMMIT := ed9327c
RELEASE_1_1_COMMIT := 877506b
RELEASE_1_2_COMMIT := dc88254
RELEASE_1_3_COMMIT := 602b690
RELEASE_1_4_COMMIT := 0c299ab
RELEASE_CLONED := 1.2 1.3 1.4
RELEASE_FLAGS ?= -j $(THREADS) --release
RELEASE_JOBS ?= 4

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.0-source release-1.1-source \
  release-1.2-source release-1.3-source release-1.4-source

release-1.0-source release-1.1-source release-1.2-source release-1.3-source release-1.4-source: release-%-source:
	@commit=$(RELEASE_$(subst .,_,$*)_COMMIT); dir=build/release_$(subst .,_,$*); \
	git cat-file -e $$commit^{commit} || { echo "release $*: commit $$commit is not in this checkout"; exit 1; }; \
	if [ "$$(cat $$dir/commit 2>/dev/null)" != "$$(git rev-parse $$commit)" ]; then \
	  rm -rf $$dir && mkdir -p $$dir \
	  && $(if $(filter $*,$(RELEASE_CLONED)),git clone -q --no-checkout . $$dir/src \
	    && git -C $$dir/src checkout -q --detach $$(git rev-parse $$commit),\
	    mkdir -p $$dir/src && git archive $$commit | tar -x -C $$dir/src) \
	  && mkdir -p $$dir/src/build && git rev-parse $$commit > $$dir/commit; \
	fi; \
	echo "release $*: commit $$commit in $$dir/src"

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4: release-%: release-%-source
	@dir=build/release_$(subst .,_,$*); start=$$(date +%s); \
	$(MAKE) -C $$dir/src -j $(RELEASE_JOBS) signoff THREADS=$(THREADS) SIGNOFF_FLAGS="$(RELEASE_FLAGS)" \
	  > $$dir/signoff.log 2>&1; status=$$?; \
	grep -E '^SIGNOFF ' $$dir/signoff.log; \
	echo "release $*: make signoff of its commit exited $$status after $$(( ($$(date +%s) - start) / 60 )) min (log: $$dir/signoff.log)"; \
	exit $$status
