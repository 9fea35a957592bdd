# The 512-group derivative's own tests outside sign-off, included by tools/tools.mk
