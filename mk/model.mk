# the Murphi models of the cell protocol and the link pipeline, outside continuous integration
.PHONY: model
model: ## model-check the cell protocol and the link pipeline (Murphi, a few minutes)
	$(MAKE) -C formal model
