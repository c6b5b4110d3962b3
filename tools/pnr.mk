# Layout tool for the stock flow, which takes OpenROAD's commands
OPENROAD_EXE := $(shell command -v laypnr)
