# Protocol models

.PHONY: all

all:
	sh run.sh
