# The checkout's tracked files with next/NAME laid over them, in
# build/next/NAME/src, whose build link points to build/next/NAME/build.
# Every goal runs there in turn with the copy's own Makefile.
NEXT_ROOT := $(BUILD)/next/$(NEXT)
NEXT_SRC := $(NEXT_ROOT)/src
NEXT_GOALS := $(or $(MAKECMDGOALS),all)

ifeq ($(wildcard next/$(NEXT)),)
$(error next/$(NEXT) does not exist)
endif

.PHONY: next-tree $(NEXT_GOALS)

$(NEXT_GOALS): next-tree
	$(MAKE) -C $(NEXT_SRC) NEXT= BUILD=build $@

next-tree:
	rm -rf $(NEXT_SRC)
	mkdir -p $(NEXT_SRC) $(NEXT_ROOT)/build
	git ls-files -z | grep -zv '^next/' | xargs -0 cp --parents -t $(NEXT_SRC)
	cp -r next/$(NEXT)/. $(NEXT_SRC)/
	ln -s ../build $(NEXT_SRC)/build
