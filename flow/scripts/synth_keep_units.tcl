# Keep the modules behind the top's u_* instances
select -set units $::env(DESIGN_NAME)/c:u_* %M
setattr -mod -set keep_hierarchy 1 @units
select -clear
