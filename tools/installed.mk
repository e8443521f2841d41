# INSTALLED TOOLS
TEAM_TOOLS = gatesyn laypnr poppy eqcheck

.PHONY: tools-installed

tools-installed:
	@missing=""; \
	for tool in $(TEAM_TOOLS); do \
		command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi
