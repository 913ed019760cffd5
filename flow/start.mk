# Release 1.1's build, the start of release 1.2

# Release 1.1 is rebuilt from its own commit, so that 1.2's sources change nothing of it. Its tree is
# unpacked into the build folder and builds into this one, at the paths that its configurations name.
RELEASE_1_1_COMMIT := 81dc247cad36bc5906b972a3a31be16934630782
START_TREE := build/start_1_1
START_TARGETS := signoff-huia_acc signoff-1_1

# Thread count of release 1.1's own run, which the layout steps need to repeat it exactly
START_THREADS := 10

.PHONY: start-1_1

$(START_TREE)/done:
	rm -rf $(START_TREE)
	mkdir -p $(START_TREE)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(START_TREE)
	ln -s .. $(START_TREE)/build
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(START_TREE) $(START_TARGETS) THREADS=$(START_THREADS)
	echo "$(RELEASE_1_1_COMMIT)" > $@

start-1_1: $(START_TREE)/done
