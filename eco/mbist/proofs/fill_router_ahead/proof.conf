TOP=fill_router
STEPS=4
