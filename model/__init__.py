# Vauxite-TEQ reference model
