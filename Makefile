# Vignemale-USRX build entry points

.PHONY: model

# Murphi models of the reassembly protocol and the parser's context swap (outside CI)
model:
	sh murphi/run.sh

-include flow/flow.mk
