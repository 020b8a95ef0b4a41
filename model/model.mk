model:
	$(MAKE) -C model
