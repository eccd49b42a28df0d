# Tool commands used by the build

# Place and route
PNR_THREADS ?= 8
PNR ?= laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
