# Clock tree, routing and finishing settings shared by every level
