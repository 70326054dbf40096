# OUTLINE
DIE_WIDTH = 2080
DIE_HEIGHT = 1300

# The core edge sits on whole sites and rows, and leaves room for the pins.
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 7.56

export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
  $(shell awk 'BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN_X), $(DIE_HEIGHT) - $(CORE_MARGIN_Y) }')
