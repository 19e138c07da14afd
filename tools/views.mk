# Tool commands of the hand-off views

# The abstract and the timing views are written by laypnr from the routed
# database, one corner a session
VIEW_THREADS ?= 4
WRITE_VIEW = $(PIN_NARROW) laypnr -threads $(VIEW_THREADS) -exit
